# rdo_lane, hardened once and placed four times in rdo_top

export DESIGN_NAME = rdo_lane
export PLATFORM = asap7

export VERILOG_FILES = $(LANE_RTL)
export SDC_FILE = flow/rdo_lane/flow.sdc
export FLOW_LIB = flow/lib

# LVT gives the flops and clock buffers, and SLVT must stay under 35% of cells.
export ASAP7_USE_VT = LVT RVT SLVT

MACRO_NAMES = fakeregfile_128x64 fakeram_256x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Repair sees the slow and the fast corner at once. The macros have one
# typical view, used at both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the typical view is written for the top's power and sign-off runs
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# fakeregfile has no GDS
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/lib/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 909
# Units keep their names in the netlist and are mapped one by one, which
# gave faster multipliers than a flat netlist.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# The stock FAx1/HAxp5 adder map and the ABC pass inside synth give slow
# carry chains at SS, so the arithmetic is left to the final ABC pass.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# enable groups smaller than this keep their multiplexer
export CLOCK_GATE_MIN_FLOPS = 4

# floorplan
# scan swap and outline, then macros, keep-out and pins, then the grid
export PRE_FLOORPLAN_TCL = flow/rdo_lane/die.tcl
export FOOTPRINT_TCL = flow/rdo_lane/floorplan.tcl
export PDN_TCL = flow/rdo_lane/pdn.tcl
# East column: 4 x 33.6 um register files, 3 gaps of 1.08 um and two core
# margins of 1.08 um make 139.8 um. West column: 2 x 42 + 2 x 6 um, the same
# gaps and 40 um of port window make 141.4 um. Rounded up to 2.16 um, a
# multiple of the row height and of the M4 pitch.
export LANE_HEIGHT = 142.56
# The specification's 53% is held at global placement. Port buffers, ties
# and timing-driven repair grew the lane's scan netlist by about 1% there
# (runs/lane-place-1.rst). Since arrays are mapped to flops on entry, the
# synthesized netlist carries buffers that placement removes, and its cells
# come to 2.4% less at global placement (runs/lane-synth-7.rst).
export LANE_UTILIZATION = 53
export LANE_CELL_GROWTH = 0.976
export LANE_CORE_MARGIN = 1.08
export LANE_MACRO_GAP = 1.08
# upper part of the west edge, for ports and intake
export LANE_PORT_WINDOW = 40
# no rows within 2 um of a macro
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# M6 and up are left to the top
export MAX_ROUTING_LAYER = M5

# placement
# Run 9 placed at the platform's target density of 0.60 (0.62 after timing
# repair) against a utilization of 53%, which packed the cells and left open
# patches of up to 70 x 20 um. A target near the utilization spreads them.
export PLACE_DENSITY = 0.56
# chains stitched in placement order, supplies joined after each stage
export POST_GLOBAL_PLACE_TCL = flow/rdo_lane/chains.tcl
export POST_DETAIL_PLACE_TCL = flow/lib/supplies.tcl
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
# In lane sign-off 4 five nets of placement-time resizer buffers read up to
# 440 ps of slew at SS (limit 320 ps) on their sinks and 25 ps at their
# drivers: a BUFx10 drove 110 sinks over a long, resistive wire that the
# placement estimate had passed. A fanout limit makes repair split such
# nets into trees of short wires.
export MAX_FANOUT = 32
export PRE_RESIZE_TCL = flow/lib/fanout.tcl

# clock tree
# Macro clock pins leave the tree builder and join the register tree after
# it. Timing repair runs in the hook, once the SDC has been read again with
# the port budgets counted from the tree's mean arrival.
export PRE_CTS_TCL = flow/lib/clock_pre.tcl
export POST_CTS_TCL = flow/rdo_lane/clock_post.tcl
export FLOW_SDC = flow/rdo_lane/flow_tree.sdc
export SKIP_REPORT_METRICS = 1
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
# The builder's default sink cluster may span 50 um. One such leaf (11
# flops behind a BUFx8 in u_inv) read 118 ps of clock slew at TT in lane
# sign-off 4, against 60 ps, and its wire, not the driver, set it. At 25 um
# a leaf's wire is short enough for about 30 ps.
export CTS_CLUSTER_DIAMETER = 25
# Hold inside the lane reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# routing
# M2 held back further than the platform's 0.25
export PRE_GLOBAL_ROUTE_TCL = flow/rdo_lane/global_route.tcl
# The stock repair after global routing is replaced by bounded passes.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/lib/route_repair.tcl
export ROUTE_REPAIR_ITERATIONS = 1500
# In lane run 5 the global-route repair left every slew under the 320 ps
# limit, and the extracted lane read up to 405 ps (314 pins over): repair
# aims 25% under the limit.
export ROUTE_SLEW_MARGIN = 25
# After global routing, the estimates use the layer RC fitted to lane run
# 12's extraction (flow/lib/route_repair.tcl). Its worst endpoints read
# about 40 ps slower on their data paths extracted than estimated.
export ROUTE_RC_TCL = flow/rdo_lane/route_rc.tcl
# With the fit, run 12's 200 worst extracted endpoints still read 28.7 ps
# worse on average than estimated (42.5 ps with the platform's RC), partly
# from the clock branches, which the fit leaves out. The repairs on the
# global routes keep that margin.
export ROUTE_SETUP_MARGIN = 30
export POST_DETAIL_ROUTE_TCL = flow/lib/supplies.tcl

# eco
# On the routed lane: parasitics extracted, the top's loads and scan budgets
# (eco.sdc), bounded repair, incremental routing (flow/lib/eco.tcl).
export ECO_SDC = flow/rdo_lane/eco.sdc
export ECO_ITERATIONS = 500
# With ECO_REPAIR_ROUTED = 0, ECO_ROUNDS rounds only swap threshold flavors
# and leave the wires as routed.
export ECO_ROUNDS = 1
export ECO_ROUTING = 0
# The round with routing (ECO_REPAIR_ROUTED = 1) repairs on the extracted
# routing what a swap cannot cure: buffers on slew misses, clock leaves over
# ECO_CLOCK_SLEW split and a single far sink buffered, setup to
# ECO_SETUP_MARGIN and hold. Lane run 12 kept -20.9 ps of setup (a 12-load
# wire that global routing had estimated at +5.0 ps) and a 160.5 ps clock
# pin after a flavor round alone. Its detailed routing runs in a session of
# its own and routes every net again: it needs the whole machine (45 GB).
# Up to ECO_FLAVOR_ROUNDS flavor rounds then take what the new routing
# leaves. On run 12 that round read -76.7 ps extracted after its new
# routing (-36.6 ps after the flavor round) where its repair had estimated
# +11.7 ps, against -20.9 ps for the flavor round alone. The route fix now
# buffers a single far clock sink before detailed routing, so the lane's
# ECO is the flavor round.
export ECO_REPAIR_ROUTED = 0
export ECO_SETUP_MARGIN = 15
export ECO_FLAVOR_ROUNDS = 1
export ECO_ROUTE_APART = 1
export ECO_NEIGHBOUR_UM = 1.0
export ECO_SLEW_MARGIN = 10
export ECO_CLOCK_SLEW = 60
