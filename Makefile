# Agama-RME layout flows. Run from the project root.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PART_HOME ?= build/rme_part
OPENROAD ?= openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# Yosys maps flops to DFFHQx4, which has no scan twin, and the platform
# overwrites a DONT_USE_CELLS from the design's configuration.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

PART_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/rme_part/config.mk \
	WORK_HOME=$(PART_HOME) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'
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

# The check has to fail on a copy with one pin moved to the east edge.
part-check-fault: part-place
	ODB=$(PART_RESULTS)/3_place.odb PIN='bitmap[0]' OUT=$(PART_HOME)/pin_moved.odb \
		$(OPENROAD) scripts/move_pin.tcl
	! ODB=$(PART_HOME)/pin_moved.odb CHAINS=$(PART_RESULTS)/scan_chains.txt \
		$(OPENROAD) scripts/check_floorplan.tcl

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

# Top level
-include flow/rme_top/rme_top.mk

# Own checks, pictures, whole sign-off and CI
-include flow/checks.mk
include flow/hier.mk
include flow/images.mk
include flow/signoff.mk
include ci.mk
