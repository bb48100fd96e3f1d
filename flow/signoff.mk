# whole sign-off from a clean checkout
# both levels to GDS, the partition's views for the top, the signoff
# command on each level, then the project's own checks
SIGNOFF_JOBS ?= 8
# the partition's sign-off runs beside the top's flow (8 threads), which
# needs only the partition's views
SIGNOFF_PARTITION_JOBS ?= 6
SIGNOFF_VARIANT = $(RELEASE_PARTITION_VARIANT)
SIGNOFF_TOP_VARIANT = $(RELEASE_TOP_VARIANT)
SIGNOFF_CHECK_VARIANTS = PARTITION_VARIANT=$(SIGNOFF_VARIANT) TOP_VARIANT=$(SIGNOFF_TOP_VARIANT)

.PHONY: signoff signoff-partition signoff-top signoff-checks \
	signoff-partition-build signoff-partition-run signoff-top-run \
	signoff-checks-layout signoff-checks-signed \
	signoff-eco-build signoff-eco-run signoff-eco-checks-layout signoff-eco-checks-signed

# a level that fails still lets the next one run, and the target fails;
# a level passes only on SIGNOFF PASS, since signoff run exits with 0 on
# SIGNOFF OPEN too (run make-signoff).
# Order: the partition's flow and views beside the slot-start check on the
# patched RTL; then the partition's sign-off beside release 1.1's top
# flow; then release 1.1's top sign-off beside the ECO (synthesis, edits,
# reroute, finish); then the ECO's sign-off beside the own checks that
# read only its layout; then the checks that read the ECO's sign-off
# netlist and parasitics (flat timing, clock report, IR budget). The own
# checks run on the ECO's layout, the top that release 1.2 hands off.
signoff:
	mkdir -p build; \
	$(MAKE) check-slot-start > build/slot_start_rtl.log 2>&1 & sweep=$$!; \
	$(MAKE) signoff-partition-build; built=$$?; \
	$(MAKE) signoff-partition-run SIGNOFF_JOBS=$(SIGNOFF_PARTITION_JOBS) & run=$$!; \
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_TOP_VARIANT) top; top=$$?; \
	wait $$run; partition=$$?; test $$built = 0 || partition=$$built; \
	if test $$top = 0; then $(MAKE) signoff-top-run SIGNOFF_JOBS=$(SIGNOFF_PARTITION_JOBS) & release=$$!; else release=; fi; \
	eco=1; if test $$top = 0; then $(MAKE) signoff-eco-build; eco=$$?; fi; \
	if test -n "$$release"; then wait $$release; top=$$?; fi; \
	$(MAKE) signoff-eco-checks-layout & layout=$$!; \
	if test $$eco = 0; then $(MAKE) signoff-eco-run; eco=$$?; fi; \
	$(MAKE) signoff-eco-checks-signed; signed=$$?; \
	wait $$layout; checks=$$?; test $$signed = 0 || checks=$$signed; \
	wait $$sweep; slot=$$?; cat build/slot_start_rtl.log; \
	echo "make signoff: partition $$partition, top $$top, eco $$eco, own checks $$checks, slot-start check $$slot (0 is a pass)"; \
	test "$$partition$$top$$eco$$checks$$slot" = 00000

signoff-partition: signoff-partition-build
	$(MAKE) signoff-partition-run

signoff-partition-build:
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_VARIANT) partition-synth
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_VARIANT) partition-floorplan
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_VARIANT) partition-place
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_VARIANT) partition-cts
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_VARIANT) partition-route
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_VARIANT) partition-finish
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_VARIANT) partition-abstract ABSTRACT_SOURCE=6_final
	$(MAKE) PARTITION_VARIANT=$(SIGNOFF_VARIANT) handoff-abstract

signoff-partition-run:
	mkdir -p build/signoff
	signoff run signoff/freshet_partition.toml -D variant=$(SIGNOFF_VARIANT) -j $(SIGNOFF_JOBS) --record \
		> build/signoff/partition.verdict 2>&1; status=$$?; cat build/signoff/partition.verdict; \
		test $$status = 0 && grep -q '^SIGNOFF PASS' build/signoff/partition.verdict

signoff-top:
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_TOP_VARIANT) top
	$(MAKE) signoff-top-run

signoff-top-run:
	mkdir -p build/signoff
	signoff run signoff/freshet_top.toml -D variant=$(SIGNOFF_TOP_VARIANT) -j $(SIGNOFF_JOBS) --record \
		> build/signoff/top.verdict 2>&1; status=$$?; cat build/signoff/top.verdict; \
		test $$status = 0 && grep -q '^SIGNOFF PASS' build/signoff/top.verdict

# every own check runs, and any that fails fails the target
signoff-checks:
	$(MAKE) -k $(SIGNOFF_CHECK_VARIANTS) checks check-bist-netlist

# the two halves of checks and check-bist-netlist: those that read the
# layouts only, and those that read the top's sign-off netlist and
# parasitics (build/signoff/freshet_top)
signoff-checks-layout:
	$(MAKE) -k $(SIGNOFF_CHECK_VARIANTS) check-vt-share check-scan check-scan-shift-partition \
		check-scan-shift-top check-four-state check-well-taps check-pilots check-bist-netlist

signoff-checks-signed:
	$(MAKE) -k $(SIGNOFF_CHECK_VARIANTS) check-flat-timing check-clock-report check-ir-budget

# release 1.2: the ECO on release 1.1's final top, its sign-off and the
# own checks on its layout
SIGNOFF_ECO_VARIANTS = PARTITION_VARIANT=$(SIGNOFF_VARIANT) TOP_VARIANT=$(ECO_NAME)
SIGNOFF_ECO_TOP = $(CURDIR)/build/signoff/freshet_top_eco1

signoff-eco-build:
	$(MAKE) eco-synth
	$(MAKE) eco-route
	$(MAKE) eco-finish

signoff-eco-run:
	mkdir -p build/signoff
	signoff run signoff/freshet_top_eco1.toml -j $(SIGNOFF_JOBS) --record \
		> build/signoff/eco1.verdict 2>&1; status=$$?; cat build/signoff/eco1.verdict; \
		test $$status = 0 && grep -q '^SIGNOFF PASS' build/signoff/eco1.verdict

signoff-eco-checks-layout:
	$(MAKE) -k $(SIGNOFF_ECO_VARIANTS) check-vt-share check-scan check-scan-shift-partition \
		check-scan-shift-top check-four-state check-well-taps check-pilots-eco check-bist-netlist \
		check-slot-start-netlist

# release 1.1's open clock targets may not get worse on the ECO's layout
ECO_CLOCK_CEILINGS = --ceiling partition_pins=288.6 --ceiling skew=43.4 --ceiling slew_partition=64.2

signoff-eco-checks-signed:
	$(MAKE) -k $(SIGNOFF_ECO_VARIANTS) SIGNOFF_TOP_DIR=$(SIGNOFF_ECO_TOP) CLOCK_REPORT_OPTIONS="$(ECO_CLOCK_CEILINGS)" \
		check-flat-timing check-clock-report check-ir-budget
