# own sign-off checks, beside what the signoff command measures
PARTITION_VARIANT ?= $(PARTITION_FLOW_VARIANT)
TOP_VARIANT ?= $(TOP_FLOW_VARIANT)
CHECK_VARIANTS = --partition-variant $(PARTITION_VARIANT) --top-variant $(TOP_VARIANT)
# the checks that read the top's sign-off run, from another folder if given
SIGNOFF_TOP_DIR ?=
SIGNOFF_TOP_OPTION = $(if $(SIGNOFF_TOP_DIR),--signoff-top $(SIGNOFF_TOP_DIR))
# The clock report fails where an open clock target reads worse than the
# figure listed for it: core_clk at the partition clock pins 278.8 ps at SS
# and skew inside a group 43.4 ps at TT (signoff/pending).
CLOCK_REPORT_OPTIONS ?= --ceiling partition_pins=278.8 --ceiling skew=43.4

.PHONY: checks hold-census hold-margin check-vt-share check-scan check-scan-shift-partition check-scan-shift-top check-four-state \
	check-flat-timing check-clock-report check-ir-budget check-selftest check-well-taps check-pilots

checks: check-vt-share check-scan check-scan-shift-partition check-scan-shift-top check-four-state \
	check-flat-timing check-clock-report check-ir-budget check-well-taps check-pilots

check-vt-share:
	scripts/vt_share $(CHECK_VARIANTS)

check-scan:
	scripts/scan_check $(CHECK_VARIANTS)

check-scan-shift-partition:
	scripts/scan_shift --level partition $(CHECK_VARIANTS)

check-scan-shift-top:
	scripts/scan_shift --level top $(CHECK_VARIANTS)

check-four-state:
	scripts/four_state $(CHECK_VARIANTS)

check-flat-timing:
	scripts/flat_timing $(CHECK_VARIANTS) $(SIGNOFF_TOP_OPTION)

check-clock-report:
	scripts/clock_report $(CHECK_VARIANTS) $(SIGNOFF_TOP_OPTION) $(CLOCK_REPORT_OPTIONS)

check-ir-budget:
	scripts/ir_budget $(CHECK_VARIANTS) $(SIGNOFF_TOP_OPTION)

# each own check once on a bad input, which it must fail
check-selftest:
	CHECKS_SCRATCH=$(CURDIR)/build/checks_selftest scripts/selftest $(CHECK_VARIANTS)

# n-well taps of the top's GDS, hardened blocks included; the klayout
# module comes with $(PYTHON_EXE)
check-well-taps:
	$(PYTHON_EXE) scripts/well_taps $(CHECK_VARIANTS)

# Hold cells of the top by class, a report rather than a check.
# HOLD_CENSUS_STAGE=4_cts counts the database after the tree step.
hold-census:
	scripts/hold_census $(CHECK_VARIANTS) $(if $(HOLD_CENSUS_STAGE),--top-stage $(HOLD_CENSUS_STAGE))

# the hold repair's margin against the routed and signed-off slack
hold-margin:
	scripts/hold_margin --top-variant $(TOP_VARIANT)

# broadcast DMRS and CRS pilots at every partition against the model's
check-pilots:
	tb/pilot_check
