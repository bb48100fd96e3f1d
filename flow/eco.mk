# release 1.2: the slot-start configuration ECO on release 1.1's top
# The RTL and bench patches in eco/ are applied to copies under build/eco,
# so the frozen sources keep building release 1.1.
ECO_NAME = eco1
ECO_WORK = $(CURDIR)/build/eco
ECO_PATCHES = $(wildcard eco/*.patch)

.PHONY: eco-sources

eco-sources: $(ECO_WORK)/sources.stamp

$(ECO_WORK)/sources.stamp: $(ECO_PATCHES) $(wildcard rtl/*.sv) tb/freshet_tb.sv
	rm -rf $(ECO_WORK)/rtl $(ECO_WORK)/tb
	mkdir -p $(ECO_WORK)
	cp -r rtl tb $(ECO_WORK)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_WORK) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# the patched top through the top's own synthesis: the reference netlist
# for equivalence, and the source of the new registers' names
ECO_ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/eco/config.mk \
	WORK_HOME=$(TOP_WORK) \
	FLOW_VARIANT=$(ECO_NAME) \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
ECO_RESULTS = $(TOP_WORK)/results/asap7/freshet_top/$(ECO_NAME)

.PHONY: eco-synth
eco-synth: eco-sources
	$(ECO_ORFS) synth

# the edits, placed and globally routed, on release 1.1's final top
ECO_START = $(TOP_WORK)/results/asap7/freshet_top/$(RELEASE_TOP_VARIANT)/6_final.odb
ECO_START_REPORTS = $(TOP_WORK)/reports/asap7/freshet_top/$(RELEASE_TOP_VARIANT)
.PHONY: eco-edit
eco-edit:
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_WORK)/results/asap7/freshet_top/$(RELEASE_TOP_VARIANT)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/edit.tcl RUN_LOG_NAME_STEM=5_1_eco_edit ECO_START=$(ECO_START) ECO_START_CHAINS=$(ECO_START_REPORTS)/scan_chains.txt

# the edits again, then every signal net routed from its guides
.PHONY: eco-route
eco-route:
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_WORK)/results/asap7/freshet_top/$(RELEASE_TOP_VARIANT)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/route.tcl RUN_LOG_NAME_STEM=5_2_eco_route ECO_START=$(ECO_START) ECO_START_CHAINS=$(ECO_START_REPORTS)/scan_chains.txt

# names, fill, reports, netlist, parasitics and GDS, as the top's finish
.PHONY: eco-finish
eco-finish:
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/names.tcl RUN_LOG_NAME_STEM=5_5_names NAMES_STAGE=5_route
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds

# the pilot check as locked, on a tree whose rtl/ is the patched copy
.PHONY: check-pilots-eco
check-pilots-eco: eco-sources
	rm -rf $(ECO_WORK)/root
	mkdir -p $(ECO_WORK)/root/tb
	ln -s ../rtl $(ECO_WORK)/root/rtl
	ln -s $(CURDIR)/models $(CURDIR)/tests $(CURDIR)/design.json $(ECO_WORK)/root/
	cp tb/pilot_check tb/pilot_monitor.sv tb/freshet_tb.sv $(ECO_WORK)/root/tb/
	CHECKS_SCRATCH=$(ECO_WORK)/checks $(ECO_WORK)/root/tb/pilot_check

# release 1.2's hand-off: the ECO's top beside the partition's views
.PHONY: eco-handoff
eco-handoff:
	$(MAKE) handoff TOP_VARIANT=$(ECO_NAME)

# the routed edits' timing in each mode, with the gates' clock arcs as
# sign-off times them
.PHONY: eco-timing
eco-timing:
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/timing.tcl RUN_LOG_NAME_STEM=5_3_eco_timing_func ECO_MODE=func CORNERS="slow fast" ECO_OPEN_GATES=1
	for mode in shift capture; do \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/timing.tcl RUN_LOG_NAME_STEM=5_3_eco_timing_$$mode ECO_MODE=$$mode CORNERS=fast ECO_OPEN_GATES=1 || exit 1; \
	done

# pictures of the ECO's top: the whole layout and the edited spine
.PHONY: eco-image doc-images-eco
eco-image:
	$(MAKE) top-image FLOW_VARIANT=$(ECO_NAME) TOP_IMAGE_STAGE=6_final
	ECO_IMAGE_DB=$(ECO_RESULTS)/6_final.odb ECO_IMAGE=$(TOP_WORK)/images/$(ECO_NAME)/edits.png \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit $(CURDIR)/flow/eco/image.tcl

doc-images-eco:
	convert build/top/images/$(ECO_NAME)/layout.png -resize 700x -strip -colors 128 doc/images/top_eco1.png
	convert build/top/images/$(ECO_NAME)/edits.png -resize 700x -strip -colors 32 doc/images/eco1_edits.png
