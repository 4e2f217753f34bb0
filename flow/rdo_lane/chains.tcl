# Lane scan chains: four on clk, stitched in placement order
source $::env(FLOW_LIB)/scan.tcl

scan_stitch {
  clk {
    {scan_in[0] scan_out[0]}
    {scan_in[1] scan_out[1]}
    {scan_in[2] scan_out[2]}
    {scan_in[3] scan_out[3]}
  }
} 10.0

source $::env(FLOW_LIB)/supplies.tcl
