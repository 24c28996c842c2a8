# Checks run on every landing, included by the root Makefile

CI_OUT ?= build/ci
SIGNOFF_CORES ?= 8
PART_PLACED = $(PART_HOME)/results/asap7/rme_part/base/3_place.odb
TOP_SYNTH = $(TOP_HOME)/results/asap7/rme_top/base/1_2_yosys.v

.PHONY: ci ci-model ci-function ci-layout ci-early part-check-supply part-check-supply-fault

ci: ci-model ci-function ci-layout ci-early

ci-model:
	python3 model/test_model.py

# Bench, coverage and mutants at both levels
ci-function:
	signoff run signoff/rme_part.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/rme_part.function -j $(SIGNOFF_CORES)
	signoff run signoff/rme_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/rme_top.function -j $(SIGNOFF_CORES)

# Partition through placement, held to its floorplan, scan and supply rules
ci-layout: part-check part-check-fault part-check-supply part-check-supply-fault

part-check-supply: part-place
	ODB=$(PART_PLACED) $(OPENROAD) scripts/check_supplies.tcl

# The supply check has to fail on a copy with one VDD pin cut.
part-check-supply-fault: part-place
	ODB=$(PART_PLACED) OUT=$(PART_HOME)/supply_cut.odb $(OPENROAD) scripts/cut_supply.tcl
	! ODB=$(PART_HOME)/supply_cut.odb $(OPENROAD) scripts/check_supplies.tcl

# Constraints and taps of every level
ci-early: part-place top-synth
	signoff run signoff/rme_part.toml --early $(PART_PLACED) --out $(CI_OUT)/rme_part.early -j $(SIGNOFF_CORES)
	signoff run signoff/rme_top.toml --early $(TOP_SYNTH) --out $(CI_OUT)/rme_top.early -j $(SIGNOFF_CORES)

$(PART_PLACED):
	$(MAKE) --no-print-directory part-place
