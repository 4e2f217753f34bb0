# Stock ORFS synthesis with clock gates inserted just before flop mapping

# Yosys -import keeps a Tcl command that already exists, so this dfflibmap
# runs in place of the stock call. Every enable group of CLOCK_GATE_MIN_FLOPS
# or more flops gets an ICG, with SE tied low here and joined to scan_en on
# the database.
proc dfflibmap { args } {
  yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
