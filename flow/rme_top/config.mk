# Top level in OpenROAD-flow-scripts. Paths count from the project root,
# where the root Makefile runs the flow.

export DESIGN_NAME = rme_top
export DESIGN_NICKNAME = rme_top
export PLATFORM = asap7

# Sources and constraints
# The partition is a hardened macro: its RTL stays out, and synthesis takes
# rme_part as a black box from the abstract's Liberty.
export VERILOG_FILES = rtl/rme_pkg.sv \
	rtl/rme_top.sv \
	rtl/rme_reset_sync.sv \
	rtl/rme_clock_gate.sv \
	rtl/rme_secded_encode.sv \
	rtl/rme_secded_decode.sv \
	rtl/rme_priority_encoder.sv \
	rtl/rme_cfg.sv \
	rtl/rme_engine.sv \
	rtl/rme_scrubber.sv \
	rtl/rme_action_stage.sv \
	rtl/rme_sram_256x34.sv \
	rtl/rme_counters.sv \
	rtl/rme_rf_128x64.sv \
	rtl/rme_events.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/rme_top/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 833

# Partition views
# Written from the partition's placed database, one corner a session.
PART_VIEWS ?= build/rme_top/abstract
PART_LEF = $(PART_VIEWS)/rme_part.lef
PART_SLOW_LIB = $(PART_VIEWS)/rme_part_slow.lib
PART_FAST_LIB = $(PART_VIEWS)/rme_part_fast.lib

# Libraries
# LVT comes first and gives the flops and clock buffers. RVT must be loaded
# for the port driver that the constraints name and for the clock gate.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	$(PART_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(PART_SLOW_LIB)
export GDS_ALLOW_EMPTY = fake.*
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PART_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PART_FAST_LIB)
# The typical corner serves only the hand-off views.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PART_VIEWS)/rme_part_typ.lib

# Synthesis
# The stock adder map and ABC's intermediate pass give slow arithmetic on
# this kit, so we leave both out and let the final ABC map for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Floorplan
# The die follows the partition's abstract. The west column holds the port
# strip and two macro columns, each behind a lane for the logic at its pins.
export TOP_CHANNEL_WIDTH = 10
export TOP_SPINE_HEIGHT = 22
export TOP_EAST_SLACK = 10
export TOP_ASPECT_RATIO = 2.5
export TOP_PORT_STRIP = 4.32
export TOP_PIN_LANE = 10.8
# The narrowed revision gives 7% of the base die's width to the east
# neighbour. The base die is the outline frozen with the RTL.
ifeq ($(REVISION),narrow)
export TOP_NARROW_STRIP = 0.07
export TOP_BASE_DIE_WIDTH = 409.05
endif
export PRE_FLOORPLAN_TCL = flow/scripts/top_die.tcl
export POST_FLOORPLAN_TCL = flow/scripts/top_floorplan.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = flow/scripts/tapcell.tcl
export ROW_MIN_WIDTH = 4

# Power grid
export PDN_TCL = flow/scripts/top_pdn.tcl

# Placement and scan chains
# Repair aims 20% under the slew and capacitance limits: run T6 left 48 slew
# misses at sign-off on the access bus into the partitions, whose extracted
# wires came out slower than the estimates that repair had judged.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# The partitions' chains 0 to 11 are wired in the RTL. The top's clk flops
# make chains 12 to 14 and its cfg_clk flops chain 15.
export PLACE_DENSITY = 0.50

# The placer's congestion estimate spreads each net over its bounding box,
# which here covers partitions where the top has M7 alone. It then inflates
# every cell and diverges, so placement is driven by timing only.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = flow/scripts/top_scan.tcl
export POST_RESIZE_TCL = flow/scripts/place_repair.tcl
export SCAN_CHAINS = clk {12 13 14} cfg_clk {15}
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# Clock tree
# The SRAM and partition clock pins leave the net before the tree is built.
# After it, the SRAMs get a trunk of their own that clocks them ahead of the
# registers' mean, and the partitions one that delivers each clock pin early
# by the insertion delay of the partition's view. Clock wires are estimated
# on M5, where the router keeps them. Branches to the port strip run around
# the macro columns, so long wires get a buffer every 50 um; the clock net
# repair runs after the tree step, so that its buffers can be kept off the
# partitions.
export LAYER_PARASITICS_FILE = flow/scripts/stage_setup.tcl
export PRE_CTS_TCL = flow/scripts/top_pre_cts.tcl
export TOP_SRAM_MASTERS = fakeram7_256x34 fakeregfile_128x64
export TOP_SRAM_CLOCK_LEAD = 50
# The trunk aims TOP_PARTITION_CLOCK_LEAD ps earlier than the views'
# insertion delay asks. Without a lead, run T6's copies came out 22 to 34 ps
# late at SS once routed; with 15 ps, run T7's came out 17 to 29 ps early,
# and in run TN1 the register tree's 20 ps root stages overshot, leaving the
# narrowed copies 30 to 43 ps early. An early copy now gets BUFx2 stages in
# front of its last buffer after the root stages, which puts each copy within
# a few ps of its target at placement, and the lead is 5 ps.
export TOP_PARTITION_CLOCK_LEAD = 5
# Leaves of the top's tree span at most this many um, width and height
# together (flow/scripts/top_clock_split.tcl).
export TOP_LEAF_SPAN = 30
# Signal and SRAM trunk nets longer than this many um get repeaters after
# the tree step (flow/scripts/top_post_cts.tcl, top_clock_balance.tcl).
# Below 173 um the resizer warns that repeaters add delay (RSZ-0065).
export TOP_MAX_WIRE_LENGTH = 175
export CTS_ARGS = -sink_clustering_enable \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
	-sink_clustering_size 16 -sink_clustering_max_diameter 25 -distance_between_buffers 50
export CLOCK_WIRE_LAYER = M5
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/top_post_cts.tcl
# Run T6 was signed off at -42.4 ps of setup at SS on a path whose long
# wires the flow had timed on estimates, and its own extraction of the routed
# top read the same -42.4 ps; sizing alone took that path to +5.8 ps there.
# Repair therefore aims 40 ps above the target.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 15
# The repair after the tree may use the delay cells that the platform bars.
export HOLD_DELAY_CELLS = */HB*_ASAP7_75t_*

# Routing
# M8 and M9 carry power only. The technology LEF has no antenna rules.
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/top_pre_grt.tcl
# Hold paths still short after the stage's repair get delay cells on the
# global route's parasitics (flow/scripts/top_grt_hold.tcl).
export POST_GLOBAL_ROUTE_TCL = flow/scripts/top_grt_hold.tcl
export TOP_GRT_HOLD_SETUP_GUARD = 20
# With the encoder over P0 the placed top overflowed by 13 at global route
# (run T4). Any overflow left after 30 rounds is reported and passed on to
# detailed routing, which shows what is left.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -allow_congestion -verbose
# Detailed routing stops after 20 rounds and reports the violations left.
# While it runs, the partitions' blockages on M2, M4 and M6 reach 0.1 um
# further out at their west and east sides (flow/scripts/top_drt_margin.tcl).
export DETAILED_ROUTE_END_ITERATION = 20
export PRE_DETAIL_ROUTE_TCL = flow/scripts/top_drt_margin.tcl
export POST_DETAIL_ROUTE_TCL = flow/scripts/top_drt_margin_remove.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Post-route ECO
# Repair on the routed top's own extraction aims 10 ps above the target,
# since that extraction reads as sign-off does (run T6E). Its hold repair
# aims only 5 ps above: with 15 ps, run TN1E took 375 hold buffers, and the
# new route around them took setup from -37.3 to -78.5 ps.
export TOP_ECO_SETUP_MARGIN = 10
export TOP_ECO_HOLD_MARGIN = 5

# Final stage
# The routed partition's layout is merged into the top's GDS.
TOP_PART_GDS ?=
export ADDITIONAL_GDS = $(TOP_PART_GDS)
export PRE_FINAL_REPORT_TCL = flow/scripts/top_final_report.tcl
