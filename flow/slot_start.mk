# the slot-start sweep on the RTL, and with
# SLOT_START_OPTIONS="--netlist FILE" on a top netlist as well
SLOT_START_OPTIONS ?=

.PHONY: check-slot-start check-slot-start-netlist

check-slot-start:
	python3 scripts/slot_start_check $(SLOT_START_OPTIONS)

# slot_start_write and the leads around each boundary on the release top's
# final netlist, against the record that make check-slot-start leaves
check-slot-start-netlist:
	python3 scripts/slot_start_check --netlist $(TOP_WORK)/results/asap7/freshet_top/$(RELEASE_TOP_VARIANT)/6_final.v \
		--record build/slot_start_check/record.json --scratch build/slot_start_check_netlist
