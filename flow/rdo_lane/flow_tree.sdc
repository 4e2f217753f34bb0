# Flow constraints for rdo_lane once the clock tree is built
source flow/rdo_lane/flow.sdc

# scan_en changes only between shifts of the 100 MHz shift clock, eleven
# clk periods apart, and both sign-off modes hold it constant. Its paths to
# the scan flops and clock gates get eleven cycles, so that repair spends
# nothing on them at the functional period.
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold 10 -from [get_ports scan_en]
