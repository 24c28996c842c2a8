# Agama-RME layout flows. Run from the project root.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

# Partition revision
# The narrowed revision builds in its own folder, and every partition target
# and view follows PART_HOME there. A base run strips REVISION from what the
# flow sees, so that its environment is the one it had before revisions.
REVISION ?= base
ifeq ($(REVISION),narrow)
PART_HOME ?= build/rme_part_narrow
CHECK_HOME ?= build/ownsim_narrow
PART_REVISION = REVISION=narrow
else ifeq ($(REVISION),base)
unexport REVISION
MAKEOVERRIDES := $(filter-out REVISION=%,$(MAKEOVERRIDES))
else
$(error REVISION is base or narrow, not $(REVISION))
endif
PART_HOME ?= build/rme_part
OPENROAD ?= openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# Yosys maps flops to DFFHQx4, which has no scan twin, and the platform
# overwrites a DONT_USE_CELLS from the design's configuration.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# The flow's Makefile writes some results beside others, with no rule of
# their own, and a parallel make then stops on them: it runs serially.
PART_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/rme_part/config.mk \
	WORK_HOME=$(PART_HOME) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)' $(PART_REVISION)
PART_RESULTS = $(PART_HOME)/results/asap7/rme_part/base

.PHONY: part-synth part-floorplan part-place part-cts part-route part-final part-gds \
	part-abstract part-image part-check part-check-fault part-report part-timing part-clock \
	part-clean

# Flow stages
part-synth:
	TMPDIR=/tmp $(PART_FLOW) synth

part-floorplan: part-synth
	$(PART_FLOW) floorplan

part-place: part-floorplan
	$(PART_FLOW) place

part-cts: part-place
	$(PART_FLOW) cts

part-route: part-cts
	$(PART_FLOW) route

part-final: part-route
	$(PART_FLOW) final

part-gds: part-final

# Views for the top
# LEF and Liberty of the routed partition, one corner a session.
PART_VIEWS = $(PART_HOME)/abstract
PART_VIEW_FLOW = $(PART_FLOW) run RUN_SCRIPT=flow/rme_part/abstract.tcl ABSTRACT_DIR=$(PART_VIEWS)

part-abstract: part-final
	$(PART_VIEW_FLOW) ABSTRACT_CORNER=slow RUN_LOG_NAME_STEM=abstract_slow
	$(PART_VIEW_FLOW) ABSTRACT_CORNER=fast RUN_LOG_NAME_STEM=abstract_fast
	$(PART_VIEW_FLOW) ABSTRACT_CORNER=typ RUN_LOG_NAME_STEM=abstract_typ

# Placed partition against its floorplan and scan targets
part-check: part-place
	ODB=$(PART_RESULTS)/3_place.odb CHAINS=$(PART_RESULTS)/scan_chains.txt \
		$(OPENROAD) scripts/check_floorplan.tcl

# The check has to fail on a copy with one pin moved to the east edge, and
# name that pin as off the north edge.
part-check-fault: part-place
	ODB=$(PART_RESULTS)/3_place.odb PIN='bitmap[0]' OUT=$(PART_HOME)/pin_moved.odb \
		$(OPENROAD) scripts/move_pin.tcl
	ODB=$(PART_HOME)/pin_moved.odb CHAINS=$(PART_RESULTS)/scan_chains.txt \
		$(OPENROAD) scripts/check_floorplan.tcl >$(PART_HOME)/pin_moved.log; \
		status=$$?; cat $(PART_HOME)/pin_moved.log; test $$status -eq 1
	grep -qF 'MISS: bitmap[0] is not on the north edge' $(PART_HOME)/pin_moved.log

# Reports
part-report: part-place
	ODB=$(PART_RESULTS)/3_place.odb $(OPENROAD) scripts/report_layout.tcl

part-timing: part-place
	$(PART_FLOW) run RUN_SCRIPT=scripts/report_timing.tcl STAGE=3_place \
		MODE_SDC=constraints/rme_part/func.sdc

part-image: part-final
	QT_QPA_PLATFORM=offscreen $(PART_FLOW) run RUN_SCRIPT=flow/rme_part/save_image.tcl \
		IMAGE=$(abspath $(PART_HOME))/partition.png RUN_LOG_NAME_STEM=image

# Insertion delay, skew, slack and threshold voltages of a stage, one corner a session
PART_STAGE ?= 6_final
part-clock:
	$(PART_FLOW) run RUN_SCRIPT=flow/rme_part/report_clock.tcl STAGE=$(PART_STAGE) \
		MODE_SDC=constraints/rme_part/func.sdc CORNERS=slow RUN_LOG_NAME_STEM=clock_$(PART_STAGE)_slow
	$(PART_FLOW) run RUN_SCRIPT=flow/rme_part/report_clock.tcl STAGE=$(PART_STAGE) \
		MODE_SDC=constraints/rme_part/func.sdc CORNERS=fast RUN_LOG_NAME_STEM=clock_$(PART_STAGE)_fast

part-clean:
	rm -rf $(PART_HOME)

# Top pins of the base and the narrowed revision
# PINS_NARROW names the narrowed top's routed database or DEF.
PINS_HOME ?= build/compare_pins
PINS_BASE ?= build/rme_top/results/asap7/rme_top/base/6_final.odb
PINS_NARROW ?= build/rme_top_narrow/results/asap7/rme_top/base/6_final.odb
COMPARE_PINS = TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(OPENROAD) scripts/compare_pins.tcl

.PHONY: compare-pins compare-pins-fault

compare-pins:
	BEFORE=$(PINS_BASE) AFTER=$(PINS_NARROW) $(COMPARE_PINS)

# The comparison has to pass on the base against itself and its own DEF, and
# fail on copies with a west pin moved and with an east pin out of order.
compare-pins-fault:
	mkdir -p $(PINS_HOME)
	BEFORE=$(PINS_BASE) AFTER=$(PINS_BASE) $(COMPARE_PINS)
	BEFORE=$(PINS_BASE) AFTER=$(PINS_BASE:.odb=.def) $(COMPARE_PINS)
	ODB=$(PINS_BASE) PIN='lk_field[0]' OUT=$(PINS_HOME)/west_pin_moved.odb \
		$(OPENROAD) scripts/move_pin.tcl
	BEFORE=$(PINS_BASE) AFTER=$(PINS_HOME)/west_pin_moved.odb $(COMPARE_PINS) \
		> $(PINS_HOME)/west_pin_moved.log; status=$$?; cat $(PINS_HOME)/west_pin_moved.log; \
		test $$status -eq 1 && grep -qF 'MISS: west pin lk_field[0] moved' $(PINS_HOME)/west_pin_moved.log
	ODB=$(PINS_BASE) PIN='ev_data[31]' OUT=$(PINS_HOME)/east_pin_moved.odb \
		$(OPENROAD) scripts/move_pin.tcl
	BEFORE=$(PINS_BASE) AFTER=$(PINS_HOME)/east_pin_moved.odb $(COMPARE_PINS) \
		> $(PINS_HOME)/east_pin_moved.log; status=$$?; cat $(PINS_HOME)/east_pin_moved.log; \
		test $$status -eq 1 && grep -qF 'MISS: east pin ev_data[31]' $(PINS_HOME)/east_pin_moved.log

# Top level
-include flow/rme_top/rme_top.mk

# Own checks, pictures, whole sign-off and CI
-include flow/checks.mk
include flow/hier.mk
include flow/images.mk
include flow/signoff.mk
include ci.mk
