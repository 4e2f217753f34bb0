# rdo_lane: what the top asks of the lane beyond its sign-off constraints,
# applied in the ECO on the routed lane (flow/lib/eco.tcl). Times in ps,
# loads in fF.

# Every output port drives a top wire, up to about 40 fF from lane 2 to the
# top region (36.3 fF on u_lane2/scan_out[3] in top run 4). The sign-off
# load stays the specification's 10 fF.
set_load 40 [all_outputs]

# The scan outputs go straight to top ports with a budget of their own of
# 300 ps. From lane 2 the top's buffered wire to the north edge took about
# 280 ps at SS (top run 5), so 580 ps are outside the lane and the lane
# keeps 302 ps from its register clock.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_output_delay {*}$outside -max 580 [get_ports {scan_out[*]}]
