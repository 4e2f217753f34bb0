# After the lane's tree: the chains of chains.tcl again, by leaf net
source $::env(FLOW_LIB)/scan_leaf.tcl
scan_restitch {
  clk {
    {scan_in[0] scan_out[0]}
    {scan_in[1] scan_out[1]}
    {scan_in[2] scan_out[2]}
    {scan_in[3] scan_out[3]}
  }
} 10.0

source $::env(FLOW_LIB)/clock_post.tcl
