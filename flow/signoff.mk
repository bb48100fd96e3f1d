# whole sign-off from a clean checkout
# both levels to GDS, the partition's views for the top, the signoff
# command on each level, then the project's own checks
SIGNOFF_JOBS ?= 8
SIGNOFF_VARIANT = $(RELEASE_PARTITION_VARIANT)
SIGNOFF_TOP_VARIANT = $(RELEASE_TOP_VARIANT)

.PHONY: signoff signoff-partition signoff-top signoff-checks

# a level that fails still lets the next one run, and the target fails;
# a level passes only on SIGNOFF PASS, since signoff run exits with 0 on
# SIGNOFF OPEN too (run make-signoff)
signoff:
	$(MAKE) signoff-partition; partition=$$?; \
	$(MAKE) signoff-top; top=$$?; \
	$(MAKE) signoff-checks; checks=$$?; \
	echo "make signoff: partition $$partition, top $$top, own checks $$checks (0 is a pass)"; \
	test "$$partition$$top$$checks" = 000

signoff-partition:
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_VARIANT) partition-synth
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_VARIANT) partition-floorplan
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_VARIANT) partition-place
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_VARIANT) partition-cts
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_VARIANT) partition-route
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_VARIANT) partition-finish
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_VARIANT) partition-abstract ABSTRACT_SOURCE=6_final
	$(MAKE) PARTITION_VARIANT=$(SIGNOFF_VARIANT) handoff-abstract
	mkdir -p build/signoff
	signoff run signoff/freshet_partition.toml -D variant=$(SIGNOFF_VARIANT) -j $(SIGNOFF_JOBS) --record \
		> build/signoff/partition.verdict 2>&1; status=$$?; cat build/signoff/partition.verdict; \
		test $$status = 0 && grep -q '^SIGNOFF PASS' build/signoff/partition.verdict

signoff-top:
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_TOP_VARIANT) top
	mkdir -p build/signoff
	signoff run signoff/freshet_top.toml -D variant=$(SIGNOFF_TOP_VARIANT) -j $(SIGNOFF_JOBS) --record \
		> build/signoff/top.verdict 2>&1; status=$$?; cat build/signoff/top.verdict; \
		test $$status = 0 && grep -q '^SIGNOFF PASS' build/signoff/top.verdict

# every own check runs, and any that fails fails the target
signoff-checks:
	$(MAKE) -k PARTITION_VARIANT=$(SIGNOFF_VARIANT) TOP_VARIANT=$(SIGNOFF_TOP_VARIANT) checks check-bist-netlist
