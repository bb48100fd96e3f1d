TOP_FLOW_VARIANT = $(or $(FLOW_VARIANT),$(RELEASE_TOP_VARIANT))
TOP_WORK = $(CURDIR)/build/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/freshet_top/$(TOP_FLOW_VARIANT)
# results repeat only at one thread count; 12 threads leave three cores to
# the partition's sign-off, which runs beside the top's flow, and cut the
# two detailed routes of the top (the router's and the routed ECO stage's)
TOP_CORES ?= 12

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS, so
# the list goes on the command line.
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(TOP_WORK) \
	FLOW_VARIANT=$(TOP_FLOW_VARIANT) \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

.PHONY: top top-synth top-floorplan top-place top-cts top-hold top-hold-needs top-hold-eco top-route top-eco top-finish top-bumps top-image top-timing

# the whole top, one step after the other
top:
	$(MAKE) top-synth
	$(MAKE) top-floorplan
	$(MAKE) top-place
	$(MAKE) top-cts
	$(MAKE) top-route
	$(MAKE) top-eco
	$(MAKE) top-finish

top-synth:
	$(TOP_ORFS) synth

top-floorplan:
	$(TOP_ORFS) floorplan

top-place:
	$(TOP_ORFS) place

# Hold misses of all three modes, and of the test-control chain's load
# (constraints/freshet_top_load.sdc, judged with the clock gates' arcs open,
# since its sampling gate's test enable is held at 1), get delay cells as
# far as func setup allows, each test mode judged in a session with only the fast corner,
# since with both loaded the generated group clocks take the slow corner's
# latency up to their gates at the fast one.
TOP_HOLD = ECO_DELAY_CELL=BUFx2_ASAP7_75t_R ECO_STEP_FAST=11 ECO_STEP_SLOW=30 ECO_MAX_CELLS=500
TOP_HOLD_NEEDS = $(TOP_RESULTS)/hold_shift.needs $(TOP_RESULTS)/hold_capture.needs $(TOP_RESULTS)/hold_load.needs

# Paths from an input port get 35 ps more. With the south-edge port nets
# judged on M7 (flow/top/hold_needs.tcl), the scan_in[176] hold path read
# -8.7 ps on the placed database of run top-guided, -27.2 ps in OpenROAD on
# sign-off's extraction of the routed one and -34.3 ps in sign-off: 25.6 ps
# in all. 35 ps keeps that path about 8 ps clear of the routed ECO stage's port
# margin below.
top-cts:
	$(TOP_ORFS) cts
	$(MAKE) top-hold ECO_SOURCE=4_cts ECO_STEP=4_4 ECO_PORT_MARGIN=35

# hold repair across the modes, from ECO_SOURCE into ECO_TARGET (in place
# unless given); the three modes are judged side by side, each logged in
# the flow's logs folder
ECO_TARGET ?= $(ECO_SOURCE)
top-hold: top-hold-needs
	$(MAKE) top-hold-eco

top-hold-needs:
	pids=; for mode in shift capture load; do \
		$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/hold_needs.tcl RUN_LOG_NAME_STEM=$(ECO_STEP)_hold_needs_$$mode \
			CORNERS=fast ECO_SOURCE=$(ECO_SOURCE) ECO_MODE=$$mode ECO_NEEDS=$(TOP_RESULTS)/hold_$$mode.needs \
			$$(test $$mode = load && echo ECO_OPEN_GATES=1) > /dev/null & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; test $$status = 0

top-hold-eco:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/hold_eco.tcl RUN_LOG_NAME_STEM=$(ECO_STEP)_hold_eco \
		ECO_SOURCE=$(ECO_SOURCE) ECO_TARGET=$(ECO_TARGET) ECO_NEEDS="$(TOP_HOLD_NEEDS)" $(TOP_HOLD)

# The last misses on the routed database (the router's 5_3_fillcell.odb,
# so that the stage can run again), read through a SPEF for each corner and
# written to 5_route.odb for finish: func setup by sizing and threshold
# swaps with 5 ps of margin (17 ps on the output ports of core_clk, whose
# budgets read 11.4 ps worse flat than at the top on the fourth run of
# variant shallow), slew at cell pins by sizing 10% under the kit's 320 ps,
# then hold by delay cells below a 3 ps margin, 18 ps on paths from an
# input port (more than 500 cells stop the step, and with no edit the
# database stays as routed: with the gates' arcs open, the fourth run's
# routed database asked for 441, and that run's stage, blind below the
# gates, had placed 81). Its sessions read the libraries with the clock
# gates' clock arcs unconditional (ECO_OPEN_GATES, flow/top/open_gates.tcl),
# as sign-off times them. On the fourth run of variant shallow one scan-in
# link under group 0's region-0 tree read -3.7 ps in sign-off: the stage
# had split that tree's root, which moved 46 um, and timed hold on the old
# wires; the tree step now splits such a root before the balance. Only new and resized cells move, and every
# signal net is then routed again from its guides, since the detailed
# router keeps the old wires beside the new ones (839,402 markers at half
# its first pass on the clocked top, 971,370 with 47 cells on a copy of the
# top-guided database). No buffer is added for slew: run once with design
# repair (variant m7eco of run top-guided), its new nets were timed on
# wire-load estimates (EST-0027), and setup ended at -72.6 ps with 75 slew
# misses up to 0.65 ns.
TOP_ECO_HOLD = ECO_SOURCE=5_3_fillcell ECO_TARGET=5_route ECO_STEP=5_4 HOLD_SLACK_MARGIN=3 ECO_PORT_MARGIN=15 \
	ECO_SETUP_MARGIN=5 ECO_OUTPUT_MARGIN=12 ECO_OPEN_GATES=1 ECO_SLEW_MARGIN=10 ECO_SLEW_LIMIT=320 \
	ECO_CLOCK_SWAPS=$(TOP_RESULTS)/clock_slew.swaps
top-eco:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/clock_slew_eco.tcl RUN_LOG_NAME_STEM=5_4_clock_slew \
		ECO_SOURCE=5_3_fillcell ECO_CLOCK_SWAPS=$(TOP_RESULTS)/clock_slew.swaps > /dev/null & slew=$$!; \
	$(MAKE) top-hold-needs $(TOP_ECO_HOLD); needs=$$?; \
	wait $$slew && test $$needs = 0
	$(MAKE) top-hold-eco $(TOP_ECO_HOLD)

top-route:
	$(TOP_ORFS) route

top-finish:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/names.tcl RUN_LOG_NAME_STEM=5_5_names NAMES_STAGE=5_route
	$(TOP_ORFS) finish

top-bumps: top-floorplan
	TOP_BUMPS_DB=$(TOP_RESULTS)/2_floorplan.odb TOP_BUMPS=$(CURDIR)/flow/top/bumps.toml \
		openroad -no_splash -exit $(CURDIR)/flow/top/bumps.tcl

TOP_IMAGE_STAGE ?= 3_place
top-image:
	mkdir -p $(TOP_WORK)/images/$(TOP_FLOW_VARIANT)
	TOP_IMAGE_DB=$(TOP_RESULTS)/$(TOP_IMAGE_STAGE).odb TOP_IMAGE=$(TOP_WORK)/images/$(TOP_FLOW_VARIANT) \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit $(CURDIR)/flow/top/image.tcl

TOP_TIMING_STAGE ?= 3_place
top-timing:
	for mode in func shift capture; do \
		$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/timing.tcl RUN_LOG_NAME_STEM=timing_$(TOP_TIMING_STAGE)_$$mode \
			TOP_TIMING_STAGE=$(TOP_TIMING_STAGE) TOP_TIMING_MODE=$$mode || exit 1; \
	done
