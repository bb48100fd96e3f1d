# slot-start check of the ECO: the sweep on the patched RTL, and with
# SLOT_START_OPTIONS="--netlist FILE" on a top netlist
SLOT_START_OPTIONS ?=

.PHONY: check-slot-start

check-slot-start: eco-sources
	python3 scripts/slot_start_check $(SLOT_START_OPTIONS)
