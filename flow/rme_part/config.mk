# Search partition in OpenROAD-flow-scripts, run from the project root

export DESIGN_NAME = rme_part
export DESIGN_NICKNAME = rme_part
export PLATFORM = asap7

# Sources and constraints
include flow/rme_part/files.mk
export VERILOG_FILES = $(RME_PART_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/rme_part/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export LAYER_PARASITICS_FILE = flow/scripts/stage_setup.tcl
export ABC_CLOCK_PERIOD_IN_PS = 833

# Libraries
# LVT comes first and gives the flops and clock buffers. RVT must be loaded
# for the port driver that the constraints name.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Typical corner, for the top's view only
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map and ABC's intermediate pass give slow arithmetic on
# this kit, so we leave both out and let the final ABC map for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Floorplan
# The core's height is the bitmap SRAM (84 um), the leaf register file above
# it (28 um) and 25 um of node flops and output registers along the north
# edge. A margin of four rows keeps the outer rails inside the outline.
export PRE_FLOORPLAN_TCL = flow/scripts/outline.tcl
export CORE_HEIGHT = 137
export CORE_UTIL_TARGET = 51
export CORE_MARGIN = 1.08
# The narrowed revision takes its core width from the top's die, less the east
# neighbour's strip, in place of the utilization target. The outline step
# fails if the synthesized area would fill more than 56% of it.
ifeq ($(REVISION),narrow)
export CORE_WIDTH = 69.876
export CORE_UTIL_MAX = 56
endif
export FOOTPRINT_TCL = flow/scripts/place_pins.tcl
export PIN_PLACEMENT = {north 0.0 0.9 {M3 M5} { \
	clk rst_n key_valid key_field* acc_valid acc_write acc_mem* acc_index* acc_beat acc_data* \
	bitmap* status_corrected status_uncorrectable status_order status_beat_error status_mem* \
	status_index* scan_en test_mode scan_in* scan_out*}}
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/rme_part/macros.tcl
# The pin sides of the macros get 3 um for the hold buffers on their inputs.
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2
export ROW_MIN_WIDTH = 14
export TAPCELL_TCL = flow/scripts/tapcell.tcl

# Power grid
export PDN_TCL = flow/scripts/pdn.tcl
export PDN_STRAPS = {M5 0.12 0.072 5.4 0.3} {M6 0.288 0.096 5.4 0.513}
export PDN_PIN_LAYERS = M6
# The core's M5 straps crossed the register file's M4 bars once for VSS and
# twice for VDD, which left a static drop of 2% there. Its own straps every
# 1.08 um bring that to about 0.5%.
export PDN_MACRO_STRAPS = {fakeregfile_64x64 M5 0.12 0.072 1.08 0.3}

# Placement and scan chains
export PLACE_DENSITY_LB_ADDON = 0.2
# Repair aims 20% under the slew limit, since the extracted wires of long
# nets came out slower than their estimates.
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export POST_RESIZE_TCL = flow/scripts/place_repair.tcl
export SCAN_CHAINS = clk {0 1 2}
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# Clock tree
# The macros' clock pins leave the net before the tree is built and hang on
# the register tree after it. The clock wires are estimated on M5, where the
# router keeps them. Mid-sized buffers in clusters of 16 gave 10 to 15 ps
# less insertion delay than the stock tree of BUFx24 alone, and a quarter
# fewer hold misses at the fast corner.
export PRE_CTS_TCL = flow/scripts/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
	-sink_clustering_size 16 -sink_clustering_max_diameter 25
export CLOCK_WIRE_LAYER = M5
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
# Leaves of the gated branches are split until their flops span at most
# this many microns, like the free tree's clusters.
export CTS_LEAF_SPAN = 25
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
# The flow times both corners in one session, where the port budgets count
# from a register that lay 10 to 14 ps earlier at SS than the one that
# sign-off picks in its SS session. In the narrowed layout that hid a 7 ps
# setup miss on input paths with two delay cells from the tree step's hold
# repair, so the narrowed revision repairs to a wider setup margin.
ifeq ($(REVISION),narrow)
export SETUP_SLACK_MARGIN = 25
endif
# The tree step's hold repair may use the delay cells that the platform bars.
export HOLD_DELAY_CELLS = */HB*_ASAP7_75t_*

# Routing
export POST_GLOBAL_ROUTE_TCL = flow/rme_part/post_global_route.tcl
# The technology LEF has no antenna rules, so there is nothing to repair.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
