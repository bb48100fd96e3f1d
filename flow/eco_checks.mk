# slot-start check of the ECO: the sweep on the patched RTL, and with
# SLOT_START_OPTIONS="--netlist FILE" on a top netlist
SLOT_START_OPTIONS ?=

.PHONY: check-slot-start

check-slot-start: eco-sources
	python3 scripts/slot_start_check $(SLOT_START_OPTIONS)

# slot_start_write and the leads around each boundary on the ECO's final
# netlist, against the RTL sweep's record of make check-slot-start
.PHONY: check-slot-start-netlist
check-slot-start-netlist: eco-sources
	python3 scripts/slot_start_check --netlist $(TOP_WORK)/results/asap7/freshet_top/$(ECO_NAME)/6_final.v \
		--record build/slot_start_check/record.json --scratch build/slot_start_check_netlist
