FLOW_HOME ?= /opt/orfs/flow
# the released variants, which every target builds unless FLOW_VARIANT
# names another
RELEASE_PARTITION_VARIANT = clocked
RELEASE_TOP_VARIANT = shallow
PARTITION_FLOW_VARIANT = $(or $(FLOW_VARIANT),$(RELEASE_PARTITION_VARIANT))

PARTITION_CONFIG := $(CURDIR)/flow/partition/config.mk
PARTITION_WORK := $(CURDIR)/build/partition
PARTITION_RESULTS = $(PARTITION_WORK)/results/asap7/freshet_partition/$(PARTITION_FLOW_VARIANT)
PARTITION_REPORTS = $(PARTITION_WORK)/reports/asap7/freshet_partition/$(PARTITION_FLOW_VARIANT)

# the platform overwrites DONT_USE_CELLS, so the list goes on the command line;
# DFFHQx4 has no scan twin and would keep its flops out of the chains
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

PARTITION_FLOW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PARTITION_CONFIG) \
	WORK_HOME=$(PARTITION_WORK) FLOW_VARIANT=$(PARTITION_FLOW_VARIANT) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: partition-synth partition-floorplan partition-place partition-cts partition-route partition-finish

partition-synth:
	$(PARTITION_FLOW) synth
	python3 flow/common/synth_cells.py $(PARTITION_REPORTS)/synth_stat.txt freshet_partition \
		| tee $(PARTITION_REPORTS)/synth_cells.txt

partition-floorplan:
	$(PARTITION_FLOW) floorplan

partition-place:
	$(PARTITION_FLOW) place

partition-cts:
	$(PARTITION_FLOW) cts

partition-route:
	$(PARTITION_FLOW) route

partition-finish:
	$(PARTITION_FLOW) finish

# checks and pictures
.PHONY: partition-check partition-picture partition-timing

partition-check:
	python3 scripts/check_floorplan.py --variant $(PARTITION_FLOW_VARIANT)

PICTURE_STAGE ?= 3_place
partition-picture:
	PICTURE_DB=$(PARTITION_RESULTS)/$(PICTURE_STAGE).odb PICTURE_FILE=$(PARTITION_REPORTS)/$(PICTURE_STAGE).png \
		openroad -no_init -exit flow/common/layout_picture.tcl

TIMING_STAGE ?= 3_place
partition-timing:
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/partition/timing_report.tcl RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE) \
		TIMING_STAGE=$(TIMING_STAGE)

# views for the top
# each corner is written in a session of its own
.PHONY: partition-abstract
ABSTRACT_SOURCE ?= 4_cts
partition-abstract:
	for corner in slow fast typical; do \
		$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/partition/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
			CORNERS=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) || exit 1; \
	done

-include flow/top.mk
-include flow/checks.mk
-include flow/ci.mk
-include flow/signoff.mk
-include flow/bist.mk
-include flow/handoff.mk
-include flow/slot_start.mk
