# whole sign-off from a clean checkout
# both levels to GDS, the partition's views for the top, the signoff
# command on each level, then the project's own checks
SIGNOFF_JOBS ?= 8
# the partition's sign-off runs beside the top's flow (12 threads), which
# needs only the partition's views
SIGNOFF_PARTITION_JOBS ?= 3
SIGNOFF_VARIANT = $(RELEASE_PARTITION_VARIANT)
SIGNOFF_TOP_VARIANT = $(RELEASE_TOP_VARIANT)
SIGNOFF_CHECK_VARIANTS = PARTITION_VARIANT=$(SIGNOFF_VARIANT) TOP_VARIANT=$(SIGNOFF_TOP_VARIANT)

.PHONY: signoff signoff-partition signoff-top signoff-checks \
	signoff-partition-build signoff-partition-run signoff-top-run \
	signoff-checks-layout signoff-checks-signed

# a level that fails still lets the next one run, and the target fails;
# a level passes only on SIGNOFF PASS, since signoff run exits with 0 on
# SIGNOFF OPEN too (run make-signoff).
# Order: the partition's flow and views beside the slot-start check on the
# RTL; then the partition's sign-off beside the top's flow; then the top's
# sign-off beside the own checks that read only the layouts; then the
# checks that read the top's sign-off netlist and parasitics (flat timing,
# clock report, IR budget).
signoff:
	mkdir -p build; \
	$(MAKE) check-slot-start > build/slot_start_rtl.log 2>&1 & sweep=$$!; \
	$(MAKE) signoff-partition-build; built=$$?; \
	$(MAKE) signoff-partition-run SIGNOFF_JOBS=$(SIGNOFF_PARTITION_JOBS) & run=$$!; \
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_TOP_VARIANT) top; top=$$?; \
	wait $$run; partition=$$?; test $$built = 0 || partition=$$built; \
	$(MAKE) signoff-checks-layout & layout=$$!; \
	if test $$top = 0; then $(MAKE) signoff-top-run; top=$$?; fi; \
	$(MAKE) signoff-checks-signed; signed=$$?; \
	wait $$layout; checks=$$?; test $$signed = 0 || checks=$$signed; \
	wait $$sweep; slot=$$?; cat build/slot_start_rtl.log; \
	echo "make signoff: partition $$partition, top $$top, own checks $$checks, slot-start check $$slot (0 is a pass)"; \
	test "$$partition$$top$$checks$$slot" = 0000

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
		check-scan-shift-top check-four-state check-well-taps check-pilots check-bist-netlist \
		check-slot-start-netlist

signoff-checks-signed:
	$(MAKE) -k $(SIGNOFF_CHECK_VARIANTS) check-flat-timing check-clock-report check-ir-budget
