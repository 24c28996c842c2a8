# Flat timing and cross-level clock skew of both levels, included by the root Makefile

FLOW_HOME ?= /opt/orfs/flow
HIER_PLATFORM = $(FLOW_HOME)/platforms/asap7
# The narrowed revision's sign-off runs and reports have folders of their own.
ifeq ($(REVISION),narrow)
HIER_HOME ?= build/hier_narrow
SIGNOFF_TOP ?= build/signoff/rme_top_narrow
SIGNOFF_PART ?= build/signoff/rme_part_narrow
endif
HIER_HOME ?= build/hier
SIGNOFF_TOP ?= build/signoff/rme_top
SIGNOFF_PART ?= build/signoff/rme_part
HIER_DEV ?= build/hier_dev
HIER_STA = sta -no_init -no_splash -threads 4 -exit
HIER_OPENROAD = openroad -no_init -no_splash -threads 4

# Inputs
# The sign-off runs of both levels by default. With FLAT_DEVELOPMENT=1 the
# copies in build/hier_dev stand in, the top has no extracted parasitics and
# the scripts report estimates that never pass.
FLAT_DEVELOPMENT ?= 0
ifeq ($(FLAT_DEVELOPMENT),1)
FLAT_TOP_NETLIST ?= $(HIER_DEV)/rme_top_4_cts.v
FLAT_PART_NETLIST ?= $(HIER_DEV)/rme_part_final.v
FLAT_TOP_SPEF_SS ?= $(HIER_DEV)/rme_top_4_cts_estimate.spef
FLAT_TOP_SPEF_FF ?= $(HIER_DEV)/rme_top_4_cts_estimate.spef
FLAT_PART_SPEF_SS ?= $(HIER_DEV)/rme_part_SS.spef
FLAT_PART_SPEF_FF ?= $(HIER_DEV)/rme_part_FF.spef
else
FLAT_TOP_NETLIST ?= $(SIGNOFF_TOP)/layout/final.v
FLAT_PART_NETLIST ?= $(SIGNOFF_PART)/layout/final.v
FLAT_TOP_SPEF_SS ?= $(SIGNOFF_TOP)/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(SIGNOFF_TOP)/parasitics/FF.spef
FLAT_PART_SPEF_SS ?= $(SIGNOFF_PART)/parasitics/SS.spef
FLAT_PART_SPEF_FF ?= $(SIGNOFF_PART)/parasitics/FF.spef
endif
FLAT_INPUTS = FLOW_HOME=$(FLOW_HOME) FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
	FLAT_TOP_SPEF_SS=$(FLAT_TOP_SPEF_SS) FLAT_TOP_SPEF_FF=$(FLAT_TOP_SPEF_FF) \
	FLAT_PART_SPEF_SS=$(FLAT_PART_SPEF_SS) FLAT_PART_SPEF_FF=$(FLAT_PART_SPEF_FF)

.PHONY: hier-dev-inputs flat-timing flat-timing-fault level-skew level-skew-fault

# Development inputs
# The top's netlist and a placement estimate of its parasitics, from the
# database after the clock tree. Clock wires are estimated on M5 as in the flow.
HIER_DEV_ODB ?= $(HIER_DEV)/rme_top_4_cts.odb
hier-dev-inputs:
	ODB=$(HIER_DEV_ODB) NETLIST=$(HIER_DEV)/rme_top_4_cts.v $(HIER_OPENROAD) -exit scripts/scan/write_netlist.tcl
	printf '%s\n' \
		'read_liberty $(HIER_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz' \
		'read_db $(HIER_DEV_ODB)' \
		'source $(HIER_PLATFORM)/setRC.tcl' \
		'set_wire_rc -clock -layer M5' \
		'estimate_parasitics -placement -spef_file $(HIER_DEV)/rme_top_4_cts_estimate.spef' \
		| $(HIER_OPENROAD)
	test -s $(HIER_DEV)/rme_top_4_cts_estimate.spef

# Flat timing
# Both modes at both corners, one session each. Every session runs, and the
# summary lines of all four follow.
flat-timing:
	mkdir -p $(HIER_HOME)
	status=0; \
	for mode in func shift; do \
		for corner in SS FF; do \
			$(FLAT_INPUTS) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(HIER_STA) scripts/flat_timing.tcl \
				>$(HIER_HOME)/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
		done; \
	done; \
	grep -h '^flat_timing' $(HIER_HOME)/flat_timing_*.log; \
	exit $$status

# A copy of a SPEF file with the capacitances of one net scaled:
# $(call scale_net,NET,FACTOR,SPEF,COPY). The net is found through the name map.
scale_net = id=$$(awk '$$1 ~ /^\*[0-9]+$$/ && $$2 == "$(1)" { print $$1; exit }' $(3)); \
	test -n "$$id" && \
	awk -v net="$$id" -v factor=$(2) '/^\*D_NET/ { inside = ($$2 == net) } \
		/^\*CAP/ { capacitance = inside; print; next } /^\*(RES|END)/ { capacitance = 0 } \
		capacitance && NF >= 3 { $$NF = $$NF * factor } { print }' $(3) >$(4)

# The check has to fail on a copy of the partition's SS parasitics in which
# one leaf net of the register tree has fifty times its capacitance. The
# flops on that leaf are clocked late, and paths into them from their
# neighbours in the partition fail hold.
FAULT_LEAF_NET ?= clknet_leaf_58_clk_regs
flat-timing-fault:
	mkdir -p $(HIER_HOME)
	$(call scale_net,$(FAULT_LEAF_NET),50,$(FLAT_PART_SPEF_SS),$(HIER_HOME)/rme_part_SS_slow_leaf.spef)
	! $(FLAT_INPUTS) FLAT_PART_SPEF_SS=$(HIER_HOME)/rme_part_SS_slow_leaf.spef FLAT_MODE=func FLAT_CORNER=SS \
		$(HIER_STA) scripts/flat_timing.tcl >$(HIER_HOME)/fault_flat_timing.log 2>&1
	grep -h '^flat_timing' $(HIER_HOME)/fault_flat_timing.log
	grep -q '^flat_timing func SS hold .* partition -' $(HIER_HOME)/fault_flat_timing.log

# Clock skew across the levels
# The functional mode at both corners, one session each.
level-skew:
	mkdir -p $(HIER_HOME)
	status=0; \
	for corner in SS FF; do \
		$(FLAT_INPUTS) FLAT_CORNER=$$corner $(HIER_STA) scripts/level_skew.tcl \
			>$(HIER_HOME)/level_skew_$$corner.log 2>&1 || status=1; \
	done; \
	grep -h '^level_clock_skew' $(HIER_HOME)/level_skew_*.log; \
	exit $$status

# The check has to fail on a copy of the partition's SS parasitics in which
# the root net of the register tree has fifty times its capacitance. Every
# partition copy's flops are then clocked late against the top's.
FAULT_ROOT_NET ?= clknet_0_clk_regs
level-skew-fault:
	mkdir -p $(HIER_HOME)
	$(call scale_net,$(FAULT_ROOT_NET),50,$(FLAT_PART_SPEF_SS),$(HIER_HOME)/rme_part_SS_slow_root.spef)
	! $(FLAT_INPUTS) FLAT_PART_SPEF_SS=$(HIER_HOME)/rme_part_SS_slow_root.spef FLAT_CORNER=SS \
		$(HIER_STA) scripts/level_skew.tcl >$(HIER_HOME)/fault_level_skew.log 2>&1
	grep -h '^level_clock_skew' $(HIER_HOME)/fault_level_skew.log
	grep -q '^level_clock_skew SS group u_part[0-3] .* offset 0\.[0-9]* ns limit .* FAIL' $(HIER_HOME)/fault_level_skew.log

# Static drop of both levels added per rail
IR_PART_REPORT ?= $(SIGNOFF_PART)/report.json
IR_TOP_REPORT ?= $(SIGNOFF_TOP)/report.json

.PHONY: ir-sum ir-sum-fault

ir-sum:
	IR_PART_REPORT=$(IR_PART_REPORT) IR_TOP_REPORT=$(IR_TOP_REPORT) tclsh scripts/ir_sum.tcl

# The sum has to fail with the partition's VDD drop raised to 2.9%, on that
# rail's sum: a top report that can't be read fails it too (run S1).
ir-sum-fault:
	mkdir -p $(HIER_HOME)
	sed 's/"text": "[0-9.]* % (at most 1)/"text": "2.9 % (at most 1)/' $(IR_PART_REPORT) >$(HIER_HOME)/part_report_raised.json
	IR_PART_REPORT=$(HIER_HOME)/part_report_raised.json IR_TOP_REPORT=$(IR_TOP_REPORT) tclsh scripts/ir_sum.tcl \
		>$(HIER_HOME)/ir_sum_fault.log; status=$$?; cat $(HIER_HOME)/ir_sum_fault.log; test $$status -eq 1
	grep -q '^ir_sum VDD partition 2.900 % .* FAIL$$' $(HIER_HOME)/ir_sum_fault.log

# Static drop of one level at the requirements' macro powers, an estimate.
# Its calibration at sign-off's powers must come within 15% of sign-off's
# drop, or the script fails.
IR_LEVEL ?= rme_part
ifeq ($(IR_LEVEL),rme_top)
IR_SIGNOFF_DIR ?= $(SIGNOFF_TOP)
else
IR_SIGNOFF_DIR ?= $(SIGNOFF_PART)
endif
ifeq ($(REVISION),narrow)
IR_BUMPS ?= signoff/rme_top_narrow.bumps.toml
endif
IR_BUMPS ?= signoff/rme_top.bumps.toml
IR_LIBERTY ?= $(HIER_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
IR_LOG = $(HIER_HOME)/ir_estimate_$(IR_LEVEL).log
IR_FAULT_LOG = $(HIER_HOME)/fault_ir_estimate_$(IR_LEVEL).log
IR_INPUTS = IR_LEVEL=$(IR_LEVEL) IR_SIGNOFF_DIR=$(IR_SIGNOFF_DIR) IR_PART_DIR=$(SIGNOFF_PART) \
	IR_LIMITS=signoff/$(IR_LEVEL).limits.toml IR_BUMPS=$(IR_BUMPS) IR_LIBERTY=$(IR_LIBERTY) \
	IR_WORK=$(HIER_HOME)
IR_OPENROAD = openroad -no_init -no_splash -threads 2 -exit

.PHONY: ir-estimate ir-estimate-fault

ir-estimate:
	mkdir -p $(HIER_HOME)
	status=0; $(IR_INPUTS) $(IR_OPENROAD) scripts/ir_estimate.tcl >$(IR_LOG) 2>&1 || status=$$?; \
	grep -h '^ir_estimate' $(IR_LOG); exit $$status

# The calibration has to miss on a copy of sign-off's instance powers with
# every power doubled, and the script then exits with 1, not 0 or 2.
ir-estimate-fault:
	mkdir -p $(HIER_HOME)
	awk -F '\t' -v OFS='\t' 'NR > 1 { for (column = 3; column <= NF; column++) $$column = 2 * $$column } { print }' \
		$(IR_SIGNOFF_DIR)/power/instances.tsv >$(HIER_HOME)/$(IR_LEVEL)_instances_doubled.tsv
	status=0; $(IR_INPUTS) IR_POWERS=$(HIER_HOME)/$(IR_LEVEL)_instances_doubled.tsv \
		$(IR_OPENROAD) scripts/ir_estimate.tcl >$(IR_FAULT_LOG) 2>&1 || status=$$?; \
	grep -h '^ir_estimate' $(IR_FAULT_LOG); test $$status -eq 1
	grep -q '^ir_estimate .* calibration .* misses sign-off' $(IR_FAULT_LOG)

# Scan pins of the partition, behind the top's two-cycle paths through them
SCAN_PATHS = FLOW_HOME=$(FLOW_HOME) SCAN_NETLIST=$(SIGNOFF_PART)/layout/final.v \
	SCAN_SDC=constraints/rme_part/flow.sdc

.PHONY: scan-paths scan-paths-fault

scan-paths:
	$(SCAN_PATHS) SCAN_CONTROL=scan_en $(HIER_STA) scripts/check_scan_paths.tcl

# The check has to fail when told that test_mode, which drives no SE pin,
# is the scan enable, on an SE pin that scan_en drives.
scan-paths-fault:
	mkdir -p $(HIER_HOME)
	$(SCAN_PATHS) SCAN_CONTROL=test_mode $(HIER_STA) scripts/check_scan_paths.tcl \
		>$(HIER_HOME)/scan_paths_fault.log 2>&1; \
		status=$$?; grep -h '^scan_paths' $(HIER_HOME)/scan_paths_fault.log; test $$status -eq 1
	grep -q '^scan_paths: .*/SE is driven from scan_en$$' $(HIER_HOME)/scan_paths_fault.log

# Partition views against flat timing
# Both corners, one run each. A run times the top on the views and then the
# flat design, in two sessions of its own.
VIEW_LIB_SS ?= $(PART_HOME)/abstract/rme_part_slow.lib
VIEW_LIB_FF ?= $(PART_HOME)/abstract/rme_part_fast.lib
VIEW_INPUTS = $(FLAT_INPUTS) VIEW_LIB_SS=$(VIEW_LIB_SS) VIEW_LIB_FF=$(VIEW_LIB_FF)

.PHONY: view-agreement view-agreement-fault

view-agreement:
	mkdir -p $(HIER_HOME)
	status=0; \
	for corner in SS FF; do \
		$(VIEW_INPUTS) FLAT_CORNER=$$corner $(HIER_STA) scripts/view_agreement.tcl \
			>$(HIER_HOME)/view_agreement_$$corner.log 2>&1 || status=1; \
	done; \
	grep -h '^view_agreement' $(HIER_HOME)/view_agreement_SS.log $(HIER_HOME)/view_agreement_FF.log; \
	exit $$status

# The check has to fail on a copy of the slow view whose input checks are
# all zero, as if no input slew or internal delay counted.
view-agreement-fault:
	mkdir -p $(HIER_HOME)
	awk '/_constraint\(input_slew_check\)/ { zero = 1 } \
		zero && /values\(/ { gsub(/-?[0-9]+\.[0-9]+/, "0"); zero = 0 } \
		{ print }' $(VIEW_LIB_SS) >$(HIER_HOME)/rme_part_slow_zero_checks.lib
	! cmp -s $(VIEW_LIB_SS) $(HIER_HOME)/rme_part_slow_zero_checks.lib
	$(VIEW_INPUTS) VIEW_LIB_SS=$(HIER_HOME)/rme_part_slow_zero_checks.lib FLAT_CORNER=SS \
		$(HIER_STA) scripts/view_agreement.tcl >$(HIER_HOME)/fault_view_agreement.log 2>&1; \
		status=$$?; grep -h '^view_agreement' $(HIER_HOME)/fault_view_agreement.log; test $$status -eq 1
	grep -q '^view_agreement SS setup [1-9][0-9]* pins, views optimistic .* worst [^ ]* +[0-9.]* ps, [1-9][0-9]* failing (limit 8 ps) FAIL$$' \
		$(HIER_HOME)/fault_view_agreement.log
