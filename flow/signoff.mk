# Whole rebuild and sign-off of both levels, own scripts and hand-off views,
# included by the root Makefile. 'make signoff' takes hours.

SIGNOFF_CORES ?= 8
# --record writes each level's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
STATUS = build/status
PART_FINAL = $(PART_HOME)/results/asap7/rme_part/base
TOP_FINAL = $(TOP_HOME)/results/asap7/rme_top/base

.PHONY: signoff signoff-part signoff-part-narrow signoff-top signoff-top-narrow own-checks own-checks-narrow \
	top-place-base compare-pins-both \
	handoff handoff-part handoff-top \
	vt-check vt-check-fault

# Each step leaves its exit status in build/status, so that one failure
# does not keep the others from running. The last step lists them all.
define record
	mkdir -p $(STATUS)
	$(2) >$(STATUS)/$(1).log 2>&1; echo $$? >$(STATUS)/$(1)
	tail -4 $(STATUS)/$(1).log
endef

signoff: signoff-part signoff-top signoff-part-narrow signoff-top-narrow compare-pins-both \
		own-checks own-checks-narrow handoff
	@failed=0; for step in $(STATUS)/*; do \
		case $$step in *.log) continue;; esac; \
		echo "$$(basename $$step): exit $$(cat $$step)"; \
		test "$$(cat $$step)" = 0 || failed=1; \
	done; test $$failed = 0

# With make -j3 the two partitions build side by side, then the two tops.
# Every step that runs the flow in a folder waits for the step before it in
# that folder, and the narrowed top waits only for the base's placement,
# whose pins it keeps.
signoff-part: part-abstract
	$(call record,signoff_rme_part,signoff run signoff/rme_part.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS))

# The narrowed revision's partition, in its own folder
signoff-part-narrow:
	$(call record,build_rme_part_narrow,$(MAKE) --no-print-directory part-abstract REVISION=narrow)
	$(call record,signoff_rme_part_narrow,signoff run signoff/rme_part_narrow.toml --out build/signoff/rme_part_narrow -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS))

# The base top's placement, once the partition's views are written
top-place-base: signoff-part
	$(MAKE) --no-print-directory top-place

signoff-top: top-place-base
	$(call record,build_rme_top,$(MAKE) --no-print-directory top-final)
	$(call record,signoff_rme_top,signoff run signoff/rme_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS))

# The narrowed top, on the narrowed partition, with the base's pins
signoff-top-narrow: signoff-part-narrow top-place-base
	$(call record,build_rme_top_narrow,$(MAKE) --no-print-directory top-final REVISION=narrow)
	$(call record,signoff_rme_top_narrow,signoff run signoff/rme_top_narrow.toml --out build/signoff/rme_top_narrow -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS))

# The narrowed top's pins against the base's
compare-pins-both: signoff-top signoff-top-narrow
	$(call record,compare_pins,$(MAKE) --no-print-directory compare-pins)
	$(call record,compare_pins_fault,$(MAKE) --no-print-directory compare-pins-fault)

# Own scripts on the routed databases, each beside a run on a damaged input
# that has to fail, for one revision: $(call own_checks,SUFFIX,MAKE ARGUMENTS)
define own_checks
	$(call record,flat_timing$(1),$(MAKE) --no-print-directory flat-timing $(2))
	$(call record,flat_timing_fault$(1),$(MAKE) --no-print-directory flat-timing-fault $(2))
	$(call record,level_clock_skew$(1),$(MAKE) --no-print-directory level-skew $(2))
	$(call record,level_clock_skew_fault$(1),$(MAKE) --no-print-directory level-skew-fault $(2))
	$(call record,scan_shift$(1),$(MAKE) --no-print-directory scan-shift SCAN_STAGE=6_final $(2))
	$(call record,scan_shift_top$(1),$(MAKE) --no-print-directory scan-shift-top SCAN_STAGE=6_final $(2))
	$(call record,scan_shift_fault$(1),$(MAKE) --no-print-directory scan-shift-fault SCAN_STAGE=6_final $(2))
	$(call record,view_agreement$(1),$(MAKE) --no-print-directory view-agreement $(2))
	$(call record,view_agreement_fault$(1),$(MAKE) --no-print-directory view-agreement-fault $(2))
	$(call record,scan_paths$(1),$(MAKE) --no-print-directory scan-paths $(2))
	$(call record,scan_paths_fault$(1),$(MAKE) --no-print-directory scan-paths-fault $(2))
	$(call record,ir_sum$(1),$(MAKE) --no-print-directory ir-sum $(2))
	$(call record,ir_sum_fault$(1),$(MAKE) --no-print-directory ir-sum-fault $(2))
	$(call record,ir_estimate_part$(1),$(MAKE) --no-print-directory ir-estimate IR_LEVEL=rme_part $(2))
	$(call record,ir_estimate_top$(1),$(MAKE) --no-print-directory ir-estimate IR_LEVEL=rme_top $(2))
	$(call record,ir_estimate_fault$(1),$(MAKE) --no-print-directory ir-estimate-fault $(2))
	$(call record,slvt_share$(1),$(MAKE) --no-print-directory vt-check $(2))
	$(call record,slvt_share_fault$(1),$(MAKE) --no-print-directory vt-check-fault $(2))
	$(call record,floorplan_part$(1),$(MAKE) --no-print-directory part-check part-check-fault $(2))
	$(call record,floorplan_top$(1),$(MAKE) --no-print-directory top-check top-check-fault $(2))
endef

# The four-state check reads the RTL, which both revisions share.
own-checks: signoff-part signoff-top
	$(call own_checks,,)
	$(call record,four_state,$(MAKE) --no-print-directory four-state)
	$(call record,four_state_fault,$(MAKE) --no-print-directory four-state-fault)

own-checks-narrow: signoff-top-narrow
	$(call own_checks,_narrow,REVISION=narrow)

# Stages that a clean checkout has to build first
$(TOP_FINAL)/3_place.odb:
	$(MAKE) --no-print-directory top-place

$(PART_VIEWS)/rme_part_slow.lib $(PART_VIEWS)/rme_part_fast.lib $(PART_FINAL)/6_final.gds &:
	$(MAKE) --no-print-directory part-abstract

# SLVT share of both routed levels
vt-check:
	ODB=$(PART_FINAL)/6_final.odb $(OPENROAD) scripts/check_vt.tcl
	ODB=$(TOP_FINAL)/6_final.odb $(OPENROAD) scripts/check_vt.tcl

# The check has to fail on a copy of the partition with every cell in SLVT,
# on a share of 100% against its limit. Exit status 2 is a database whose
# cells could not be sorted by flavour.
vt-check-fault:
	ODB=$(PART_FINAL)/6_final.odb OUT=$(PART_HOME)/all_slvt.odb $(OPENROAD) scripts/swap_vt.tcl
	ODB=$(PART_HOME)/all_slvt.odb $(OPENROAD) scripts/check_vt.tcl >$(PART_HOME)/all_slvt.log; \
		status=$$?; cat $(PART_HOME)/all_slvt.log; test $$status -eq 1
	grep -q '^slvt_share: 100\.0% SLVT, .* (limit 35%)$$' $(PART_HOME)/all_slvt.log

# Hand-off views
# GDS, LEF, Liberty at three corners, netlist, extracted SPEF at three
# corners, the constraints of both modes, written out by mode, and the pin
# placement, for each level of each revision.
ifeq ($(REVISION),narrow)
HANDOFF_REVISION = narrow
else
HANDOFF_REVISION = base
endif
HANDOFF = build/handoff/$(HANDOFF_REVISION)

# The views are taken once every check has read the layouts.
handoff: own-checks own-checks-narrow
	$(MAKE) --no-print-directory handoff-part handoff-top
	$(MAKE) --no-print-directory handoff-part handoff-top REVISION=narrow

# The views and layout are taken as they stand: rebuilding the partition's
# final stage writes its GDS anew, with new bytes, which the top's sign-off
# then no longer finds judged by the partition's own run.
handoff-part: $(PART_VIEWS)/rme_part_slow.lib $(PART_VIEWS)/rme_part_fast.lib $(PART_FINAL)/6_final.gds
	mkdir -p $(HANDOFF)/rme_part
	cp $(PART_FINAL)/6_final.gds $(HANDOFF)/rme_part/rme_part.gds
	cp $(PART_FINAL)/6_final.v $(HANDOFF)/rme_part/rme_part.v
	cp $(PART_VIEWS)/rme_part.lef $(PART_VIEWS)/rme_part_*.lib $(HANDOFF)/rme_part/
	for corner in SS TT FF; do \
		cp $(SIGNOFF_PART)/parasitics/$$corner.spef $(HANDOFF)/rme_part/rme_part_$$corner.spef; done
	for mode in func shift; do \
		$(PART_FLOW) run RUN_SCRIPT=scripts/write_mode_sdc.tcl CORNERS=slow MODE_SDC=constraints/rme_part/$$mode.sdc \
		OUT=$(abspath $(HANDOFF))/rme_part/rme_part_$$mode.sdc RUN_LOG_NAME_STEM=handoff_$$mode; done
	ODB=$(PART_FINAL)/6_final.odb OUT=$(HANDOFF)/rme_part/rme_part_pins.tsv $(OPENROAD) scripts/write_pin_table.tcl

TOP_VIEW_RUN = $(TOP_LATE_FLOW) run RUN_SCRIPT=flow/scripts/top_views.tcl VIEW_DIR=$(abspath $(HANDOFF))/rme_top

# The netlist comes from the database, after any ECO on it.
handoff-top: $(TOP_FINAL)/6_final.gds
	mkdir -p $(HANDOFF)/rme_top
	$(TOP_VIEW_RUN) VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow
	$(TOP_VIEW_RUN) VIEW_CORNER=typ RUN_LOG_NAME_STEM=views_typ
	$(TOP_VIEW_RUN) VIEW_CORNER=fast RUN_LOG_NAME_STEM=views_fast
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/rme_top/rme_top.gds
	ODB=$(TOP_FINAL)/6_final.odb NETLIST=$(HANDOFF)/rme_top/rme_top.v $(OPENROAD) scripts/scan/write_netlist.tcl
	for corner in SS TT FF; do \
		cp $(SIGNOFF_TOP)/parasitics/$$corner.spef $(HANDOFF)/rme_top/rme_top_$$corner.spef; done
	for mode in func shift; do \
		$(TOP_LATE_FLOW) run RUN_SCRIPT=scripts/write_mode_sdc.tcl CORNERS=slow MODE_SDC=constraints/rme_top/$$mode.sdc \
		OUT=$(abspath $(HANDOFF))/rme_top/rme_top_$$mode.sdc RUN_LOG_NAME_STEM=handoff_$$mode; done
	ODB=$(TOP_FINAL)/6_final.odb OUT=$(HANDOFF)/rme_top/rme_top_pins.tsv $(OPENROAD) scripts/write_pin_table.tcl
