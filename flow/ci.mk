# continuous integration
# the bench, coverage and mutants at both levels run beside the partition's
# flow through placement and the early sign-off of both levels
SIGNOFF_CORES ?= 4
CI_VARIANT ?= ci
CI_PARTITION = $(PARTITION_WORK)/results/asap7/freshet_partition/$(CI_VARIANT)
CI_TOP = $(CURDIR)/build/top/results/asap7/freshet_top/$(CI_VARIANT)

.PHONY: partition-placed
partition-placed:
	$(PARTITION_FLOW) -j 1 place

.PHONY: top-netlist
top-netlist:
	$(TOP_ORFS) -j 1 $(TOP_RESULTS)/1_2_yosys.v

.PHONY: test test-model test-function test-function-top test-function-partition test-flow test-flow-partition test-flow-top

# the flow's own make runs one step at a time, since its steps share files;
# the two levels' functional checks run one after the other, since the
# mutants' run-time limits come from unloaded runs
test: test-model
	$(MAKE) -j 2 test-function test-flow

test-function: test-function-top
	$(MAKE) test-function-partition

test-model:
	python3 model/make_cases.py --check
	cd model && python3 test_model.py

test-function-top:
	signoff run signoff/freshet_top.toml --only lock,design,bench,coverage,mutants \
		-j $(SIGNOFF_CORES) --out build/signoff/ci_top_function

test-function-partition:
	signoff run signoff/freshet_partition.toml --only lock,design,bench,coverage,mutants \
		-j $(SIGNOFF_CORES) --out build/signoff/ci_partition_function

test-flow: test-flow-partition test-flow-top

test-flow-partition:
	$(MAKE) -j 1 FLOW_VARIANT=$(CI_VARIANT) partition-synth
	$(MAKE) -j 1 FLOW_VARIANT=$(CI_VARIANT) partition-placed
	python3 scripts/check_floorplan.py --variant $(CI_VARIANT) --odb $(CI_PARTITION)/3_place.odb
	signoff run signoff/freshet_partition.toml -D variant=$(CI_VARIANT) \
		--early $(CI_PARTITION)/3_place.odb --out build/signoff/ci_partition_early

# yosys-slang gives the black-boxed partition its lane genvar as a parameter,
# which OpenSTA does not read, so the early check gets a copy without it
test-flow-top:
	$(MAKE) -j 1 FLOW_VARIANT=$(CI_VARIANT) top-netlist
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		open(sys.argv[2], "w").write(re.sub(r"freshet_partition #\(.*?\) u_", "freshet_partition u_", text, flags=re.S))' \
		$(CI_TOP)/1_2_yosys.v $(CI_TOP)/1_2_yosys_early.v
	signoff run signoff/freshet_top.toml -D variant=$(CI_VARIANT) -D views=rtl \
		--early $(CI_TOP)/1_2_yosys_early.v --out build/signoff/ci_top_early

# pictures for the documents, from the flows' own images
.PHONY: doc-images
TOP_PICTURE_VARIANT ?= shallow
doc-images:
	convert $(PARTITION_REPORTS)/final_all.webp.png -resize 400x -strip -colors 128 doc/images/partition.png
	convert $(PARTITION_REPORTS)/final_placement.webp.png -resize 400x -strip -colors 128 doc/images/partition_placement.png
	convert build/top/images/$(TOP_PICTURE_VARIANT)/layout.png -resize 700x -strip -colors 128 doc/images/top.png
	convert build/top/images/$(TOP_PICTURE_VARIANT)/clock.png -resize 700x -strip -colors 64 doc/images/top_clock.png
