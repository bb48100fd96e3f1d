export PLATFORM = asap7
export DESIGN_NAME = freshet_top
export DESIGN_NICKNAME = freshet_top

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FRESHET_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

# partition views
export PARTITION_VIEWS ?= $(FRESHET_ROOT)/build/partition/results/asap7/freshet_partition/clocked
PARTITION_LEF ?= $(PARTITION_VIEWS)/freshet_partition.lef
PARTITION_LIB_SLOW ?= $(PARTITION_VIEWS)/freshet_partition_slow.lib
PARTITION_LIB_FAST ?= $(PARTITION_VIEWS)/freshet_partition_fast.lib

export ADDITIONAL_LEFS = $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(wildcard $(PARTITION_LIB_SLOW))
export ADDITIONAL_GDS = $(wildcard $(PARTITION_VIEWS)/6_final.gds)

# corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(PARTITION_LIB_SLOW))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(PARTITION_LIB_FAST))

# synthesis
# The partition comes in as its Liberty cell, so its own sources stay out:
# slang would elaborate them and miss the SRAMs.
PARTITION_SOURCES = freshet_partition ingest joint_fit_solver reciprocal mac_lane sequencer \
	pilot_grid covariance_store bist_collar sram_256x128 sram_256x64
export VERILOG_FILES = $(filter-out $(PARTITION_SOURCES:%=$(FRESHET_ROOT)/rtl/%.sv),$(sort $(wildcard $(FRESHET_ROOT)/rtl/*.sv)))
# Without the partition's views, as in continuous integration, the partition
# is a black box with its RTL's ports, which is all the early checks need.
ifeq ($(wildcard $(PARTITION_LIB_SLOW)),)
export VERILOG_FILES = $(sort $(wildcard $(FRESHET_ROOT)/rtl/*.sv))
export SYNTH_BLACKBOXES = freshet_partition
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
endif
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SDC_FILE = $(FRESHET_ROOT)/constraints/freshet_top_func.sdc
export TOP_SDC_FILE = $(SDC_FILE)
export ADDER_MAP_FILE =
export ABC_AREA = 1

# floorplan
# The die follows the partition outline: two rows of four with 10 um
# channels, a 40 um spine and a 5 um margin.
export TOP_CHANNEL = 10
export TOP_SPINE = 40
export TOP_MARGIN = 5
PARTITION_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(PARTITION_LEF) 2>/dev/null)
TOP_WIDTH := $(shell echo $(PARTITION_SIZE) | awk '{printf "%.3f", 4 * $$1 + 3 * $(TOP_CHANNEL) + 2 * $(TOP_MARGIN)}')
TOP_HEIGHT := $(shell echo $(PARTITION_SIZE) | awk '{printf "%.3f", 2 * $$2 + $(TOP_SPINE) + 2 * $(TOP_MARGIN)}')
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = $(TOP_MARGIN) $(TOP_MARGIN) $(shell echo $(TOP_WIDTH) $(TOP_HEIGHT) | awk '{printf "%.3f %.3f", $$1 - $(TOP_MARGIN), $$2 - $(TOP_MARGIN)}')

export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# Half a channel of row halo removes the channel rows, so that no tap
# lands there.
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 1.08

# scan: flops swapped after the floorplan, chains stitched by group after
# global placement
export POST_FLOORPLAN_TCL = $(FRESHET_ROOT)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export TOP_CHAIN_LENGTH = 360

# power
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.45

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
# The distribution above the leaves is built by script; the tree builder
# takes the leaf nets, with the partitions' clock buffer and clusters
# bounded to 30 um. The chains start at a guess and post_cts.tcl sets
# their length from the measured arrivals.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 30
export TOP_PARTITION_CHAIN = 2
export TOP_SPINE_CHAIN = 1
export TOP_HCLK_CHAIN = 6
export TOP_CONTROL_CHAIN = 12
# repeaters on long clock segments (trunk halves, spine chains that cross
# into another region, hclk and test-control branches), one every 60 um
export TOP_CLOCK_REPEAT = 60
# At 20 ps the func repair took 8,450 buffers for the same worst hold as
# 632 at 10. The constraints already carry 10 ps of hold uncertainty.
export HOLD_SLACK_MARGIN = 10
# Design repair before routing aims 30% under the slew limit: on run
# top-guided the global route's estimate read the 40 worst pins of sign-off
# (0.347 to 0.398 ns at SS) at 0.270 to 0.318 ns, up to 1.40 times less.
export SLEW_MARGIN = 30

# Release 1.1 distribution (variant shallow): trunks in the spine's first
# rows at double spacing, the port nets guided up M7, partitions on their
# group root, shallower leaf trees of stronger buffers whose wide branches
# are split, gates of up to 32 registers at their registers' centre, each
# driving them through a BUFx16f for every 30 um part and hanging on a
# chain of its region's gates, and each larger gate on a chain of its own.
ifeq ($(FLOW_VARIANT),shallow)
export TOP_TRUNK_Y = bottom
export TOP_SELECT_EARLY = 1
export TOP_CLOCK_NDR = 1
export TOP_CLIMB_GUIDES = 1
export TOP_PARTITION_CHAIN = 0
export TOP_FAR_CHAIN = 150
export TOP_CLOCK_REPEAT = 75
export TOP_GATE_DIRECT = 32
export TOP_GATE_BUFFER = BUFx16f_ASAP7_75t_L
export TOP_GATE_SPAN = 30
export TOP_GATE_MASTER = ICGx2_ASAP7_75t_R
export TOP_GATE_CHAINS = 1
export TOP_GATE_OUTPUT = BUFx24_ASAP7_75t_L
export TOP_REGION_FEED = 1
export TOP_TEST_TAP_REPEAT = 1
export TOP_CTS_SPLIT_FANOUT = 10
export TOP_CTS_SPLIT_SPAN = 100
# fF of load input times um to the farthest load (balance.tcl)
export TOP_CTS_SPLIT_LOAD_REACH = 1300
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
# The spine chains aim this many ps (SS, FF) after the partitions' mean
# register arrival. The flat design's mean, which the port budgets count
# from, is mostly the partitions'. A lead of 15 and 10 ps put the spine
# registers' mean 7.9 ps after the partitions' at SS and cost the port
# paths 11.4 ps of setup and 4.2 ps of hold flat; 7 and 5 ps put it 3.5 to
# 7.9 ps before at SS, within 2.6 ps at FF, and left group 2's earliest
# spine registers at the low end of its skew (runs/make-signoff-1.2b).
export TOP_BALANCE_LEAD = 10 5
export TOP_CHAIN_TRIM = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/hold_dump.tcl
export TOP_CHAIN_TRIM_DELAY = BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export TOP_CHAIN_TRIM_SLEW = 60
# the last partition chain stage, trimmed below a stage (balance.tcl), of
# the chain's own buffer or stronger
export TOP_PARTITION_TRIM = BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# gates with a tree of their own at their loads' centre before the chains
export TOP_GATE_CENTRE = 1
# far chains of gates with a tree of their own off the region feeds
export TOP_FAR_K_DIRECT = 1
# routed ECO: clock cells over 54 ps at TT at their loads take a stronger cell
export ECO_CLOCK_SLEW = 54
export ECO_CLOCK_BUFFER = BUFx24_ASAP7_75t_L
endif

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# the south-edge ports' nets straight up M7 over the south row
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/port_guides.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
