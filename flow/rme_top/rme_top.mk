# Top level layout flow, included by the root Makefile. Run from the project root.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PART_HOME ?= build/rme_part
OPENROAD ?= openroad -no_init -no_splash -threads $(NUM_CORES) -exit
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# The narrowed revision builds in its own folder on the narrowed partition,
# with the base's pins.
ifeq ($(REVISION),narrow)
TOP_HOME ?= build/rme_top_narrow
TOP_BASE_RESULTS ?= build/rme_top/results/asap7/rme_top/base
TOP_BASE_PINS = $(TOP_HOME)/base_pins.tsv
TOP_REVISION = REVISION=narrow TOP_BASE_PINS=$(TOP_BASE_PINS)
TOP_BUMPS = signoff/rme_top_narrow.bumps.toml
endif
TOP_BUMPS ?= signoff/rme_top.bumps.toml
TOP_HOME ?= build/rme_top
TOP_RESULTS = $(TOP_HOME)/results/asap7/rme_top/base

# Every stage reads the routed partition's LEF and Liberty, so that the top is
# placed on the layout that it is signed off with.
TOP_PART_VIEWS ?= $(PART_HOME)/abstract
TOP_PART_RESULTS = $(PART_HOME)/results/asap7/rme_part/base
TOP_PART_GDS ?= $(TOP_PART_RESULTS)/6_final.gds

# Thread counts are pinned, since a run repeats exactly only at a fixed
# count. The narrowed top gets fewer, so that it can route beside the
# base's on a machine of 15 cores.
TOP_CORES ?= 8
ifeq ($(REVISION),narrow)
TOP_ROUTE_CORES ?= 6
endif
TOP_ROUTE_CORES ?= 8

# Register tree branches equalized by delay stages after the tree builder
# (flow/scripts/top_clock_equalize.tcl), in the narrowed revision only. At
# global route after the post-CTS repair, from the same placements and
# views: narrowed, setup -30.6 ps (TNS -0.58 ns) with it against -88.2 ps
# (TNS -8.1 ns) without; base, -129.0 ps (TNS -12.4 ns) with it against
# -106.1 ps (TNS -9.2 ns) without, where it set the launch leaf of the
# event words 52 ps after their capture leaf.
ifeq ($(REVISION),narrow)
TOP_EQUALIZE ?= 1
endif
TOP_EQUALIZE ?= 0

TOP_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/rme_top/config.mk \
	WORK_HOME=$(TOP_HOME) \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(DONT_USE)' \
	PART_VIEWS=$(TOP_PART_VIEWS) \
	TOP_EQUALIZE=$(TOP_EQUALIZE) \
	TOP_INPUT_HOLD_CELL=HB1xp67_ASAP7_75t_R TOP_INPUT_HOLD_SETUP_GUARD=45 TOP_INPUT_HOLD_SETUP_FLOOR=10 \
	TOP_PART_GDS=$(abspath $(TOP_PART_GDS)) $(TOP_REVISION)

.PHONY: top-views top-bumps top-synth top-floorplan top-place top-check top-check-fault \
	top-timing top-clean

top-views: $(TOP_PART_VIEWS)/rme_part_slow.lib $(TOP_PART_VIEWS)/rme_part_fast.lib

# Flow stages
top-synth: top-views
	TMPDIR=/tmp $(TOP_FLOW) synth

top-floorplan: top-synth $(TOP_BASE_PINS)
	$(TOP_FLOW) floorplan

# Pin table of a placed top: the hand-off's pin placement, and what the
# narrowed revision places its pins from
$(TOP_HOME)/pins.tsv: $(TOP_RESULTS)/3_place.odb scripts/write_pin_table.tcl
	ODB=$(TOP_RESULTS)/3_place.odb OUT=$@ $(OPENROAD) scripts/write_pin_table.tcl

ifeq ($(REVISION),narrow)
$(TOP_BASE_PINS): $(TOP_BASE_RESULTS)/3_place.odb scripts/write_pin_table.tcl
	mkdir -p $(TOP_HOME)
	ODB=$(TOP_BASE_RESULTS)/3_place.odb OUT=$@ $(OPENROAD) scripts/write_pin_table.tcl
endif

top-place: top-floorplan
	$(TOP_FLOW) place

# Placed top against its floorplan, pin, power and scan rules
top-check: top-place
	ODB=$(TOP_RESULTS)/3_place.odb CHAINS=$(TOP_RESULTS)/scan_chains.txt \
		$(OPENROAD) flow/rme_top/check_floorplan.tcl

# The check has to fail on a copy with one lookup pin moved to the east edge,
# and name that pin as off its west edge.
top-check-fault: top-place
	ODB=$(TOP_RESULTS)/3_place.odb PIN='lk_field[0]' OUT=$(TOP_HOME)/pin_moved.odb \
		$(OPENROAD) scripts/move_pin.tcl
	ODB=$(TOP_HOME)/pin_moved.odb CHAINS=$(TOP_RESULTS)/scan_chains.txt \
		$(OPENROAD) flow/rme_top/check_floorplan.tcl >$(TOP_HOME)/pin_moved.log; \
		status=$$?; cat $(TOP_HOME)/pin_moved.log; test $$status -eq 1
	grep -qF 'MISS: lk_field[0] is on the east edge, not the west edge' $(TOP_HOME)/pin_moved.log

# Slack at the slow corner in the functional mode
top-timing: top-place
	$(TOP_FLOW) run RUN_SCRIPT=scripts/report_timing.tcl STAGE=3_place CORNERS=slow \
		MODE_SDC=constraints/rme_top/func.sdc

# Clock tree, routing and final stage
# These stages run the flow's steps directly, so that newer partition views
# or RTL do not send the top back through synthesis and placement.
TOP_LATE_FLOW = $(TOP_FLOW)
TOP_CTS_HOOKS = flow/scripts/top_pre_cts.tcl flow/scripts/top_post_cts.tcl \
	flow/scripts/top_clock_balance.tcl flow/scripts/top_clock_ports.tcl \
	flow/scripts/top_clock_procs.tcl flow/scripts/top_clock_report.tcl \
	flow/scripts/top_clock_split.tcl flow/scripts/top_clock_equalize.tcl \
	flow/scripts/top_input_hold.tcl flow/scripts/top_hold_cells.tcl flow/rme_top/config.mk \
	constraints/rme_top/flow.sdc constraints/rme_top/common.sdc

.PHONY: top-cts top-route top-eco top-final top-stage-report top-image top-eco-names

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_CTS_HOOKS) \
		$(TOP_PART_VIEWS)/rme_part_slow.lib $(TOP_PART_VIEWS)/rme_part_fast.lib
	$(TOP_LATE_FLOW) do-cts

# Routing, then the post-route ECO
# The router's database is 5_3_fillcell.odb. Its copy 5_route.odb goes, since
# the ECO writes the finish stage's input under that name.
# The route stage's repair aims 30% under the slew limit. Its global route
# parasitics read 20.1 fF on a bitmap net of run S6 (253.8 ps at SS, inside
# the 20% margin) that the routed top's extraction read as 25.7 fF and
# 324.7 ps, over the 320 ps limit.
TOP_ROUTE_SLEW_MARGIN ?= 30
$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/4_cts.odb flow/scripts/top_pre_grt.tcl flow/scripts/top_align_partitions.tcl \
		flow/scripts/top_grt_hold.tcl flow/scripts/top_grt_bridge.tcl flow/scripts/top_hold_cells.tcl \
		flow/scripts/top_clock_procs.tcl flow/scripts/top_drt_margin.tcl flow/scripts/top_drt_margin_remove.tcl \
		flow/rme_top/rme_top.mk
	$(TOP_LATE_FLOW) NUM_CORES=$(TOP_ROUTE_CORES) SLEW_MARGIN=$(TOP_ROUTE_SLEW_MARGIN) do-route
	rm -f $(TOP_RESULTS)/5_route.odb

# Post-route ECO on the router's database (flow/scripts/top_eco.tcl):
# threshold flavour swaps on the routed top's own extraction, for setup, for
# hold and for the capture clock of the worst setup path. They keep every
# cell's layout, so no cell moves and no wire changes. A flavour swap for
# hold stands only where the cell keeps TOP_ECO_HOLD_SETUP_GUARD ps of setup.
# Port registers more than TOP_ECO_PORT_SKEW ps from their clock's mean
# arrival at SS or FF get their leaf's flavour swapped back towards it:
# make level-skew allows 30 ps for both clocks (sign-off's port skew, 5% of
# the period, is looser), and this stage reads the arrivals on its own
# extraction, so it aims 5 ps inside that. With 4.2% of the period it left
# the narrowed top's inject_word[17] (cfg_clk) at +35.2 ps (run C3E); at
# 25 ps its worst port register came to +29.4 ps (scratch run C4). A
# partition copy or the cfg_clk bridge more than
# TOP_ECO_LEVEL_SKEW ps from the clk mean at SS or FF gets its own clock
# stages' flavours swapped towards it. Flat timing counts the copies' flops
# into the mean that the input budgets are measured from, so the copies are
# brought as near the mean as their stages allow: at 15 ps, flat hold at FF
# missed by 10.6 ps on the base's lk_field inputs and flat setup at SS by
# 4.1 ps on the narrowed top's (scratch run C3); at 5 ps, -6.4 ps on the
# base and a pass on the narrowed top, both signed off (run C3E). Input
# paths then take slower data cells and capture registers once more, to
# TOP_ECO_HOLD_MARGIN beyond flat timing's reference at FF, while each keeps
# TOP_ECO_INPUT_HOLD_SETUP_GUARD ps of setup, the margin that the setup
# swaps aim at, and after the last setup pass down to
# TOP_ECO_INPUT_HOLD_FINAL_GUARD ps, which this stage reads within 0.3 ps of
# sign-off on the base (scratch run C7: 10.0 ps against 10.3 ps). With the
# 30 ps guard of other hold swaps, the base's lk_field[3] kept 38.5 ps of
# setup at SS and missed flat hold at FF by 6.1 ps (run S4).
TOP_ECO_CORES ?= $(TOP_ROUTE_CORES)
TOP_ECO_STEP = $(TOP_LATE_FLOW) run NUM_CORES=$(TOP_ECO_CORES) CORNERS="slow fast" \
	TOP_ECO_HOLD_SETUP_GUARD=30 TOP_ECO_INPUT_HOLD_SETUP_GUARD=10 TOP_ECO_INPUT_HOLD_FINAL_GUARD=5 TOP_ECO_PORT_SKEW=25 TOP_ECO_LEVEL_SKEW=5 TOP_INPUT_HOLD_MARGIN=0 \
	TOP_PART_CLOCK_MEAN=$(abspath $(TOP_PART_CLOCK_MEAN))
TOP_ECO_SCRIPTS = flow/scripts/top_eco.tcl flow/scripts/top_eco_procs.tcl flow/scripts/top_clock_procs.tcl \
	constraints/rme_top/flow.sdc constraints/rme_top/common.sdc

$(TOP_RESULTS)/5_4_eco_before.spef: $(TOP_RESULTS)/5_3_fillcell.odb flow/scripts/top_eco_extract.tcl
	$(TOP_ECO_STEP) RUN_SCRIPT=flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract

# Mean clock latency of the partition's registers at SS and FF, from its
# sign-off netlist and parasitics, one corner a session. The ECO estimates
# flat timing's mean clock arrival with it.
ifeq ($(REVISION),narrow)
TOP_SIGNOFF_PART ?= build/signoff/rme_part_narrow
endif
TOP_SIGNOFF_PART ?= build/signoff/rme_part
TOP_PART_CLOCK_MEAN = $(TOP_HOME)/part_clock_mean.tsv
$(TOP_PART_CLOCK_MEAN): $(TOP_SIGNOFF_PART)/layout/final.v flow/scripts/part_clock_mean.tcl
	mkdir -p $(TOP_HOME)
	for corner in SS FF; do \
		PART_NETLIST=$(TOP_SIGNOFF_PART)/layout/final.v PART_SPEF=$(TOP_SIGNOFF_PART)/parasitics/$$corner.spef \
		CORNER=$$corner PLATFORM_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM OUT=$@.$$corner \
		sta -no_init -no_splash -threads 4 -exit flow/scripts/part_clock_mean.tcl || exit 1; \
	done
	cat $@.SS $@.FF >$@

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_4_eco_before.spef $(TOP_ECO_SCRIPTS) $(TOP_PART_CLOCK_MEAN)
	$(TOP_ECO_STEP) RUN_SCRIPT=flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_PART_GDS)
	$(TOP_LATE_FLOW) do-finish
	$(TOP_LATE_FLOW) do-gds

top-eco: $(TOP_RESULTS)/5_route.odb

top-final: $(TOP_RESULTS)/6_final.gds

# Slack, clock arrival and partition pins of one stage, one corner a session
TOP_STAGE ?= 4_cts
top-stage-report:
	$(TOP_LATE_FLOW) run RUN_SCRIPT=flow/rme_top/report_stage.tcl STAGE=$(TOP_STAGE) \
		MODE_SDC=constraints/rme_top/func.sdc CORNERS=slow RUN_LOG_NAME_STEM=report_$(TOP_STAGE)_slow
	$(TOP_LATE_FLOW) run RUN_SCRIPT=flow/rme_top/report_stage.tcl STAGE=$(TOP_STAGE) \
		MODE_SDC=constraints/rme_top/func.sdc CORNERS=fast RUN_LOG_NAME_STEM=report_$(TOP_STAGE)_fast

# Picture of the routed top
# KLayout reads LEF paths from the DEF's folder, so every path is absolute.
top-image: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(TOP_HOME)/images
	klayout -zz -r scripts/layout_image.py -rd def=$(abspath $(TOP_RESULTS)/6_final.def) \
		-rd lefs="$(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_256x34.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef $(abspath $(TOP_PART_VIEWS)/rme_part.lef)" \
		-rd png=$(abspath $(TOP_HOME)/images/rme_top_6_final.png) -rd pixels=1600 -rd wires=true

top-clean:
	rm -rf $(TOP_HOME)/results $(TOP_HOME)/logs $(TOP_HOME)/objects $(TOP_HOME)/reports

# Net names of run T5's database
# Its clock edits named new nets like their buffers, which a Verilog netlist
# does not allow. The flow now names them apart; this ECO renames them on a
# database routed before that, and changes nothing on a newer one.
top-eco-names: $(TOP_RESULTS)/6_final.gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final_before_names.odb
	ODB=$(TOP_RESULTS)/6_final_before_names.odb OUT=$(TOP_RESULTS)/6_final.odb \
		$(OPENROAD) scripts/eco_net_names.tcl

# Feed points of the bump model, generated from the top's power grid into
# the sign-off configuration, which is committed with its generator
top-bumps: $(TOP_RESULTS)/2_floorplan.odb
	ODB=$(TOP_RESULTS)/2_floorplan.odb OUT=$(TOP_BUMPS) $(OPENROAD) scripts/bump_sources.tcl
