# Top scan chains: chain 0 on clk, chain 1 on aclk. Chains 2 to 17 run
# through the lanes and are wired in the RTL.
source $::env(FLOW_LIB)/scan.tcl

scan_stitch {
  clk {{scan_in[0] scan_out[0]}}
  aclk {{scan_in[1] scan_out[1]}}
} 10.0

source $::env(FLOW_LIB)/supplies.tcl
