# memory BIST on the final netlists
PARTITION_VARIANT ?= $(PARTITION_FLOW_VARIANT)
TOP_VARIANT ?= $(TOP_FLOW_VARIANT)
BIST_VARIANTS = --partition-variant $(PARTITION_VARIANT) --top-variant $(TOP_VARIANT)

.PHONY: check-bist-netlist check-bist-netlist-partition check-bist-netlist-top

check-bist-netlist: check-bist-netlist-partition check-bist-netlist-top

check-bist-netlist-partition:
	scripts/bist_netlist --level partition $(BIST_VARIANTS)

check-bist-netlist-top:
	scripts/bist_netlist --level top $(BIST_VARIANTS)
