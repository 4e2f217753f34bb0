# Before the final report
#
# The L-shaped die comes with obstructions of the system's own over the
# notch, and the stock report stops on them (ODB-1111, top run 9) when it
# clears obstructions for its DEF. They are made ordinary ones first, which
# 6_final.odb then keeps. The notch is still the die polygon's.
set cleared 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if { [$obstruction isSystemReserved] } {
    $obstruction setIsSystemReserved 0
    incr cleared
  }
}
utl::info FLW 960 "$cleared notch obstructions made ordinary"

# The platform gives M8 and M9 no resistance, which stops the report's drop
# analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
