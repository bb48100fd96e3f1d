PARTITION_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(PARTITION_FLOW)/../..)
COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = freshet_partition
export DESIGN_NICKNAME = freshet_partition
export PLATFORM = asap7

# sources
RTL_SOURCES := $(filter-out $(PROJECT_ROOT)/rtl/freshet_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/freshet_pkg.sv $(RTL_SOURCES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/freshet_partition_func.sdc
export PARTITION_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

# SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                        $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x128.lib \
                         $(LIB_DIR)/fakeram_256x64.lib

# corners
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the typical corner serves only the views, for power at the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1000
# every unit keeps its name, for the cell count by unit and for the chain ends
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# floorplan
export DIE_AREA = 0 0 129.168 154.44
export CORE_AREA = 1.08 1.08 128.088 153.36
export MACRO_PLACEMENT_TCL = $(PARTITION_FLOW)/macro_placement.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(PARTITION_FLOW)/pin_placement.tcl
export PDN_TCL = $(PARTITION_FLOW)/pdn.tcl
# The top's n-well check counts only the top's own tap master, so the
# partition's wells must be tapped by the same cell as the top's, whatever
# the partition's first threshold.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PARTITION_FLOW)/scan_stitch.tcl

# clock tree and repair
export CTS_BUF_LIST = BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PARTITION_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(PARTITION_FLOW)/post_cts.tcl
# hold loses a few ps in routing and again in the top's flat timing
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# threads
export NUM_CORES = 8
