# Checks run on every landing, included by the root Makefile

CI_OUT ?= build/ci
SIGNOFF_CORES ?= 8
CI_SIGNOFF_CORES ?= 5
PART_PLACED = $(PART_HOME)/results/asap7/rme_part/base/3_place.odb
CI_PART_VIEWS = $(CI_OUT)/part_views
CI_TOP_HOME = $(CI_OUT)/rme_top
CI_TOP_SYNTH = $(CI_TOP_HOME)/results/asap7/rme_top/base/1_2_yosys.v

.PHONY: ci ci-model ci-function ci-function-part ci-function-top ci-layout ci-early \
	part-check-supply part-check-supply-fault

# The two levels' bench runs and the layout checks share nothing, so they
# run side by side, each make on its own, and every status is kept.
ci:
	mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory ci-function-part >$(CI_OUT)/function_part.log 2>&1 & part=$$!; \
	$(MAKE) --no-print-directory ci-function-top >$(CI_OUT)/function_top.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory ci-model ci-layout ci-early; layout=$$?; \
	wait $$part; part_status=$$?; wait $$top; top_status=$$?; \
	cat $(CI_OUT)/function_part.log $(CI_OUT)/function_top.log; \
	echo "function_part: exit $$part_status, function_top: exit $$top_status, layout: exit $$layout"; \
	test $$part_status = 0 && test $$top_status = 0 && test $$layout = 0

ci-model:
	python3 model/test_model.py

# Bench, coverage and mutants at both levels
ci-function: ci-function-part ci-function-top

ci-function-part:
	signoff run signoff/rme_part.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/rme_part.function -j $(CI_SIGNOFF_CORES)

ci-function-top:
	signoff run signoff/rme_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/rme_top.function -j $(CI_SIGNOFF_CORES)

# Partition through placement, held to its floorplan, scan and supply rules
ci-layout: part-check part-check-fault part-check-supply part-check-supply-fault

part-check-supply: part-place
	ODB=$(PART_PLACED) $(OPENROAD) scripts/check_supplies.tcl

# The supply check has to fail on a copy with one VDD pin cut, and name
# the pin that the cut reports.
part-check-supply-fault: part-place
	ODB=$(PART_PLACED) OUT=$(PART_HOME)/supply_cut.odb $(OPENROAD) scripts/cut_supply.tcl \
		>$(PART_HOME)/supply_cut.log; status=$$?; cat $(PART_HOME)/supply_cut.log; test $$status -eq 0
	ODB=$(PART_HOME)/supply_cut.odb $(OPENROAD) scripts/check_supplies.tcl \
		>$(PART_HOME)/supply_cut_check.log; status=$$?; cat $(PART_HOME)/supply_cut_check.log; test $$status -eq 1
	pin=$$(sed -n 's/^Disconnected //p' $(PART_HOME)/supply_cut.log); \
		test -n "$$pin" && grep -qF "MISS: $$pin is unconnected" $(PART_HOME)/supply_cut_check.log

# Constraints and taps of every level
ci-early: part-place $(CI_TOP_SYNTH)
	signoff run signoff/rme_part.toml --early $(PART_PLACED) --out $(CI_OUT)/rme_part.early -j $(CI_SIGNOFF_CORES)
	signoff run signoff/rme_top.toml --early $(CI_TOP_SYNTH) --out $(CI_OUT)/rme_top.early -j $(CI_SIGNOFF_CORES)

# The top's netlist for the early check
# CI has no routed partition, so the top is synthesized here against views
# of the placed partition, written one corner a session. The layout flow
# takes the routed partition's views instead.
CI_VIEW_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/rme_part/config.mk \
	WORK_HOME=$(PART_HOME) \
	NUM_CORES=$(NUM_CORES) \
	LOG_DIR=$(abspath $(CI_PART_VIEWS))/logs \
	RUN_SCRIPT=flow/scripts/top_abstract.tcl \
	ABSTRACT_DIR=$(CI_PART_VIEWS) \
	ABSTRACT_ODB=$(PART_PLACED) \
	ABSTRACT_SDC=$(PART_HOME)/results/asap7/rme_part/base/3_place.sdc

$(CI_PART_VIEWS)/rme_part_slow.lib: $(PART_PLACED) flow/scripts/top_abstract.tcl
	$(CI_VIEW_FLOW) ABSTRACT_CORNER=slow RUN_LOG_NAME_STEM=views_slow run

$(CI_PART_VIEWS)/rme_part_fast.lib: $(PART_PLACED) flow/scripts/top_abstract.tcl
	$(CI_VIEW_FLOW) ABSTRACT_CORNER=fast RUN_LOG_NAME_STEM=views_fast run

$(CI_TOP_SYNTH): $(CI_PART_VIEWS)/rme_part_slow.lib $(CI_PART_VIEWS)/rme_part_fast.lib
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=flow/rme_top/config.mk \
		WORK_HOME=$(CI_TOP_HOME) \
		NUM_CORES=$(NUM_CORES) \
		DONT_USE_CELLS='$(DONT_USE)' \
		PART_VIEWS=$(CI_PART_VIEWS) \
		synth

$(PART_PLACED):
	$(MAKE) --no-print-directory part-place
