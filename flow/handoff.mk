# hand-off of both levels from their final databases
PARTITION_VARIANT ?= $(PARTITION_FLOW_VARIANT)
TOP_VARIANT ?= $(TOP_FLOW_VARIANT)
HANDOFF_WORK = $(CURDIR)/build/handoff
HANDOFF_PARTITION = $(HANDOFF_WORK)/partition/$(PARTITION_VARIANT)
HANDOFF_TOP = $(HANDOFF_WORK)/top/$(TOP_VARIANT)
HANDOFF_PARTITION_FINAL = $(PARTITION_WORK)/results/asap7/freshet_partition/$(PARTITION_VARIANT)
HANDOFF_TOP_FINAL = $(TOP_WORK)/results/asap7/freshet_top/$(TOP_VARIANT)
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift capture
HANDOFF_THREADS ?= 1
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
VIEWS_DIR ?= views

HANDOFF_VIEWS = $(HANDOFF_PARTITION)/freshet_partition.lef $(HANDOFF_CORNERS:%=$(HANDOFF_PARTITION)/freshet_partition_%.lib)
HANDOFF_FILES = $(HANDOFF_VIEWS) \
	$(HANDOFF_PARTITION)/freshet_partition.v \
	$(HANDOFF_CORNERS:%=$(HANDOFF_PARTITION)/freshet_partition_%.spef) \
	$(HANDOFF_MODES:%=$(HANDOFF_PARTITION)/freshet_partition_%.sdc) \
	$(HANDOFF_TOP)/freshet_top.gds $(HANDOFF_TOP)/freshet_top.v \
	$(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/freshet_top_%.spef) \
	$(HANDOFF_MODES:%=$(HANDOFF_TOP)/freshet_top_%.sdc)

# sessions in the flow's own set-up, results under build/handoff/flow
HANDOFF_FLOW = $(HANDOFF_WORK)/flow
HANDOFF_ABSTRACT = $(HANDOFF_FLOW)/results/asap7/freshet_partition/$(PARTITION_VARIANT)
HANDOFF_PARTITION_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PARTITION_CONFIG) \
	WORK_HOME=$(HANDOFF_FLOW) FLOW_VARIANT=$(PARTITION_VARIANT) DONT_USE_CELLS="$(DONT_USE)" \
	NUM_CORES=$(HANDOFF_THREADS)
HANDOFF_TOP_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(HANDOFF_FLOW) FLOW_VARIANT=$(TOP_VARIANT) PARTITION_VIEWS=$(HANDOFF_PARTITION) \
	NUM_CORES=$(HANDOFF_THREADS)

.PHONY: handoff handoff-abstract handoff-views

handoff: $(HANDOFF_FILES)
	cd $(HANDOFF_PARTITION) && sha256sum $(notdir $(filter $(HANDOFF_PARTITION)/%,$^)) > SHA256SUMS
	cd $(HANDOFF_TOP) && sha256sum $(notdir $(filter $(HANDOFF_TOP)/%,$^)) > SHA256SUMS
	@echo "handoff: partition $(PARTITION_VARIANT) in $(HANDOFF_PARTITION), top $(TOP_VARIANT) in $(HANDOFF_TOP)"

# the partition's abstract and timing model alone
handoff-abstract: $(HANDOFF_VIEWS)

# views/ is committed, so the copies equal the hand-off's files byte for byte
handoff-views: $(HANDOFF_VIEWS)
	mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/

$(HANDOFF_PARTITION) $(HANDOFF_TOP) $(HANDOFF_ABSTRACT):
	mkdir -p $@

# netlists and layout
$(HANDOFF_PARTITION)/freshet_partition.v: $(HANDOFF_PARTITION_FINAL)/6_final.v | $(HANDOFF_PARTITION)
	cp $< $@

$(HANDOFF_TOP)/freshet_top.v: $(HANDOFF_TOP_FINAL)/6_final.v | $(HANDOFF_TOP)
	cp $< $@

$(HANDOFF_TOP)/freshet_top.gds: $(HANDOFF_TOP_FINAL)/6_final.gds | $(HANDOFF_TOP)
	cp $< $@

# parasitics
# The platform's rules hold one process corner (model 0), so the three
# corners get the same extraction.
define HANDOFF_EXTRACT_TCL
read_db $$::env(HANDOFF_DB)
define_process_corner -ext_model_index 0 $$::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $$::env(HANDOFF_RULES)
write_spef $$::env(HANDOFF_SPEF)
endef

HANDOFF_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

$(HANDOFF_WORK)/extract.tcl: flow/handoff.mk | $(HANDOFF_PARTITION)
	$(file > $@,$(HANDOFF_EXTRACT_TCL))

$(HANDOFF_PARTITION)/freshet_partition_%.spef: $(HANDOFF_PARTITION_FINAL)/6_final.odb $(HANDOFF_WORK)/extract.tcl \
		| $(HANDOFF_PARTITION)
	HANDOFF_DB=$< HANDOFF_CORNER=$* HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_SPEF=$@.part \
		$(HANDOFF_OPENROAD) $(HANDOFF_WORK)/extract.tcl > $(@:.spef=_spef.log) 2>&1
	mv $@.part $@

$(HANDOFF_TOP)/freshet_top_%.spef: $(HANDOFF_TOP_FINAL)/6_final.odb $(HANDOFF_WORK)/extract.tcl | $(HANDOFF_TOP)
	HANDOFF_DB=$< HANDOFF_CORNER=$* HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_SPEF=$@.part \
		$(HANDOFF_OPENROAD) $(HANDOFF_WORK)/extract.tcl > $(@:.spef=_spef.log) 2>&1
	mv $@.part $@

# partition abstract and timing model
# The views take the partition's functional constraints without any port
# driver, since write_timing_model would fold it into every arc. Each corner
# is written in a session of its own from that corner's parasitics, read
# from a folder of links so that nothing lands beside the flow's results.
# Insertion figures that the abstract writes beside the views go along,
# since the top's clock tree reads them from the LEF's folder.
$(HANDOFF_PARTITION)/freshet_partition_views.sdc: $(PARTITION_CONFIG) | $(HANDOFF_PARTITION)
	sdc=$$($(HANDOFF_PARTITION_ORFS) -s print-PARTITION_SDC | sed -n 's/^PARTITION_SDC: //p') && \
	test -f "$$sdc" && \
	if grep -q set_driving_cell "$$sdc"; then \
		echo "$$sdc sets a driving cell; the views are written from a copy without it"; \
		awk '/^[ \t]*set_driving_cell/ { skip = 1 } !skip { print } { if (skip && !/\\$$/) skip = 0 }' "$$sdc" > $@.part; \
	else \
		cp "$$sdc" $@.part; \
	fi
	! grep -n set_driving_cell $@.part
	mv $@.part $@

$(HANDOFF_VIEWS) &: $(HANDOFF_PARTITION)/freshet_partition_views.sdc \
		$(HANDOFF_CORNERS:%=$(HANDOFF_PARTITION)/freshet_partition_%.spef) $(HANDOFF_PARTITION_FINAL)/6_final.odb \
		| $(HANDOFF_ABSTRACT)
	ln -sf $(HANDOFF_PARTITION_FINAL)/6_final.odb $(HANDOFF_ABSTRACT)/6_final.odb
	rm -f $(HANDOFF_PARTITION)/freshet_partition_*.insertion
	for corner in $(HANDOFF_CORNERS); do \
		rm -f $(HANDOFF_ABSTRACT)/freshet_partition_$$corner.* $(HANDOFF_ABSTRACT)/freshet_partition.lef; \
		ln -sf $(HANDOFF_PARTITION)/freshet_partition_$$corner.spef $(HANDOFF_ABSTRACT)/6_final.spef; \
		$(HANDOFF_PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/partition/abstract.tcl \
			RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner ABSTRACT_SOURCE=6_final \
			PARTITION_SDC=$(HANDOFF_PARTITION)/freshet_partition_views.sdc > /dev/null \
			|| { tail -20 $(HANDOFF_FLOW)/logs/asap7/freshet_partition/$(PARTITION_VARIANT)/abstract_$$corner.log; exit 1; }; \
		label=$$(echo $$corner | sed 's/slow/SS/; s/typical/TT/; s/fast/FF/'); \
		{ echo "/* Generated by make handoff (flow/handoff.mk) with write_timing_model at $$label alone,"; \
		  echo "   from freshet_partition variant $(PARTITION_VARIANT) (6_final) and its $$corner parasitics."; \
		  echo "   make handoff-views copies it into views/. */"; \
		  cat $(HANDOFF_ABSTRACT)/freshet_partition_$$corner.lib; } > $(HANDOFF_PARTITION)/freshet_partition_$$corner.lib || exit 1; \
		if [ -f $(HANDOFF_ABSTRACT)/freshet_partition_$$corner.insertion ]; then \
			cp $(HANDOFF_ABSTRACT)/freshet_partition_$$corner.insertion $(HANDOFF_PARTITION)/; \
		fi; \
	done
	{ echo "# Generated by make handoff (flow/handoff.mk) with write_abstract_lef,"; \
	  echo "# from freshet_partition variant $(PARTITION_VARIANT) (6_final)."; \
	  echo "# make handoff-views copies it into views/."; \
	  cat $(HANDOFF_ABSTRACT)/freshet_partition.lef; } > $(HANDOFF_PARTITION)/freshet_partition.lef

# constraints
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints measure on the loaded layout; write_sdc puts down the
# chosen reference pins, so the files need neither the layout nor the
# measuring procedures. Slow and fast are loaded, as in the flow.
define HANDOFF_SDC_TCL
source $$::env(SCRIPTS_DIR)/load.tcl
source $$::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $$::env(HANDOFF_DB)
foreach corner $$::env(CORNERS) {
  read_spef -corner $$corner [string map [list %corner% $$corner] $$::env(HANDOFF_SPEF)]
}
set ::clock_tree_built 1
source $$::env(HANDOFF_SDC_SOURCE)
write_sdc -no_timestamp $$::env(HANDOFF_SDC)
report_worst_slack -max
report_worst_slack -min
endef

$(HANDOFF_WORK)/resolve_sdc.tcl: flow/handoff.mk | $(HANDOFF_PARTITION)
	$(file > $@,$(HANDOFF_SDC_TCL))

define HANDOFF_SDC_HEADER
{ echo "# Generated by make handoff (flow/handoff.mk) from constraints/$(notdir $<)"; \
  echo "# on $(1) variant $(2) (6_final), with the port budgets' reference pins chosen there."; \
  cat $@.part; } > $@ && rm $@.part
endef

$(HANDOFF_PARTITION)/freshet_partition_%.sdc: constraints/freshet_partition_%.sdc $(HANDOFF_WORK)/resolve_sdc.tcl \
		$(HANDOFF_PARTITION)/freshet_partition_slow.spef $(HANDOFF_PARTITION)/freshet_partition_fast.spef
	$(HANDOFF_PARTITION_ORFS) run RUN_SCRIPT=$(HANDOFF_WORK)/resolve_sdc.tcl RUN_LOG_NAME_STEM=sdc_$* CORNERS="slow fast" \
		HANDOFF_DB=$(HANDOFF_PARTITION_FINAL)/6_final.odb HANDOFF_SPEF=$(HANDOFF_PARTITION)/freshet_partition_%corner%.spef \
		HANDOFF_SDC_SOURCE=$(CURDIR)/$< HANDOFF_SDC=$@.part > /dev/null \
		|| { tail -20 $(HANDOFF_FLOW)/logs/asap7/freshet_partition/$(PARTITION_VARIANT)/sdc_$*.log; exit 1; }
	$(call HANDOFF_SDC_HEADER,freshet_partition,$(PARTITION_VARIANT))

$(HANDOFF_TOP)/freshet_top_%.sdc: constraints/freshet_top_%.sdc $(HANDOFF_WORK)/resolve_sdc.tcl \
		$(HANDOFF_TOP)/freshet_top_slow.spef $(HANDOFF_TOP)/freshet_top_fast.spef $(HANDOFF_VIEWS)
	$(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(HANDOFF_WORK)/resolve_sdc.tcl RUN_LOG_NAME_STEM=sdc_$* CORNERS="slow fast" \
		HANDOFF_DB=$(HANDOFF_TOP_FINAL)/6_final.odb HANDOFF_SPEF=$(HANDOFF_TOP)/freshet_top_%corner%.spef \
		HANDOFF_SDC_SOURCE=$(CURDIR)/$< HANDOFF_SDC=$@.part > /dev/null \
		|| { tail -20 $(HANDOFF_FLOW)/logs/asap7/freshet_top/$(TOP_VARIANT)/sdc_$*.log; exit 1; }
	$(call HANDOFF_SDC_HEADER,freshet_top,$(TOP_VARIANT))

# IR drop report of both levels, written into doc/ir_drop.rst and doc/images
.PHONY: ir-report
ir-report:
	CHECKS_SCRATCH=$(CURDIR)/build/ir_report scripts/ir_report --partition-variant $(PARTITION_VARIANT) \
		--top-variant $(TOP_VARIANT)

# the chain and stagger-group map with the tester's procedure, from the
# chain reports and databases of both levels
.PHONY: scan-map
scan-map:
	scripts/scan_map --partition-variant $(PARTITION_VARIANT) --top-variant $(TOP_VARIANT)
