# Stock ORFS synthesis with arrays mapped to flops on entry and clock gates
# inserted just before flop mapping

# Yosys -import keeps a Tcl command that already exists, so this dfflibmap
# runs in place of the stock call. Every enable group of CLOCK_GATE_MIN_FLOPS
# or more flops gets an ICG, with SE tied low here and joined to scan_en on
# the database.
proc dfflibmap { args } {
  yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

# Slang reads every unpacked array as a memory. We map them to flops as soon
# as the checkpoint is read, because the stock memory passes merge words into
# wider ones and fold read registers in, and the flops then lose the element
# names (queue_tail[1][0], stage_p[16][3]) by which the rtl check pairs them
# with the RTL. The stock script calls hierarchy once, right after the read.
proc hierarchy { args } {
  yosys hierarchy {*}$args
  yosys memory_collect
  yosys memory_map
}

source $::env(SCRIPTS_DIR)/synth.tcl
