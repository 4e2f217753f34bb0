# rdo_top with the four lanes as hardened macros

export DESIGN_NAME = rdo_top
export PLATFORM = asap7

export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = flow/rdo_top/flow.sdc
export FLOW_LIB = flow/lib

# LVT gives the flops and clock buffers, and SLVT must stay under 35% of cells.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis keeps rdo_lane as a black box, so only the layout stages read
# the lane views made by views-lane. Yosys still parses the lane's RTL, and
# so needs the lane's macros as cells too.
export SYNTH_BLACKBOXES = rdo_lane
WINNER = fakeram_256x64
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(WINNER).lef $(LANE_VIEWS)/rdo_lane.lef
export ADDITIONAL_LIBS = $(foreach macro,$(WINNER) fakeregfile_128x64 fakeram7_64x28,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Repair sees the slow and the fast corner at once.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(WINNER).lib $(LANE_VIEWS)/rdo_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(WINNER).lib $(LANE_VIEWS)/rdo_lane_fast.lib

# fakeregfile has no GDS
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/lib/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 909
# units keep their names and are mapped one by one, as in the lane
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# arithmetic left to the final ABC pass, as in the lane
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# enable groups smaller than this keep their multiplexer
export CLOCK_GATE_MIN_FLOPS = 4

# floorplan
# scan swap and outline, then lanes, rows, macros and pins, then the grid
export PRE_FLOORPLAN_TCL = flow/rdo_top/die.tcl
export FOOTPRINT_TCL = flow/rdo_top/floorplan.tcl
export PDN_TCL = flow/rdo_top/pdn.tcl
# stripes and pins cut back to the die
export POST_PDN_TCL = flow/rdo_top/pdn_clip.tcl
# Channels of 24 x 0.432 um across and 40 rows high keep every lane origin on
# the site and track grid. Both are under the 12 um limit.
export TOP_CHANNEL_X = 10.368
export TOP_CHANNEL_Y = 10.8
# no rows within 2 um of a macro
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# M8 and M9 carry power only
export MAX_ROUTING_LAYER = M7
# Clock nets on M5 and up. On M4 and up, the wire to lane 2's clock pin came
# out of global routing 60 ps slower than the tree step had balanced it.
export MIN_CLK_ROUTING_LAYER = M5
# More of M6 and M7 for global routing where the lanes' wires enter T
export FASTROUTE_TCL = flow/rdo_top/fastroute.tcl

# placement
# chains stitched in placement order, supplies joined after each stage
export POST_GLOBAL_PLACE_TCL = flow/rdo_top/chains.tcl
export POST_DETAIL_PLACE_TCL = flow/lib/supplies.tcl
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L

# clock tree
# The winner macros and the lanes leave the tree builder. The macros join
# the register tree after it, as in the lane. Each lane gets a driver of its
# own on the clock port's net, and the roots of the top's trees are delayed
# to the lanes' registers (flow/lib/clock_balance.tcl).
export PRE_CTS_TCL = flow/rdo_top/clock_pre.tcl
export POST_CTS_TCL = flow/rdo_top/clock.tcl
export FLOW_SDC = flow/rdo_top/flow_tree.sdc
export SKIP_REPORT_METRICS = 1
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# routing
# layer adjustments again, for the global router's own session, and wide
# wires where residual and scan nets cross lanes
export PRE_GLOBAL_ROUTE_TCL = flow/rdo_top/global_route.tcl
# A residual or scan net takes the wide rule when its pins span this far
# (um, x plus y). Left empty: with 165 nets on the rule, global routing
# stopped on GRT-0228, an edge usage past its limit (top run 11).
export CROSSING_MIN_SPAN =
# The crossings over the lanes go to the layers of least resistance. Without
# this, two residual wires ran mostly on M2 and M3 and read -268.7 ps before
# repair; with it the worst endpoint read -28.5 ps (top runs 15 and 16).
export ENABLE_RESISTANCE_AWARE = 1
# The stock repair after global routing is replaced by bounded passes.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/rdo_top/route_repair.tcl
export ROUTE_REPAIR_ITERATIONS = 1500
export POST_DETAIL_ROUTE_TCL = flow/lib/supplies.tcl

# eco
# On the routed top: parasitics extracted, bounded repair, incremental
# routing (flow/lib/eco.tcl).
export ECO_SDC =
export ECO_ITERATIONS = 500
# A second round runs only if the first leaves a miss. In top run 23 the
# first round's slew repair put two buffers on a residual path that its
# estimates passed, and extraction read -68.2 ps there.
export ECO_ROUNDS = 2
# nets over the lanes and from ports are left as routed
export ECO_CROSSING_BLOCKS = rdo_lane

# finishing
# notch obstructions and the upper layers' resistance for the final report
export PRE_FINAL_REPORT_TCL = flow/rdo_top/final.tcl
# the lanes' layout, merged into the top's GDS
export ADDITIONAL_GDS = $(LANE_GDS)
