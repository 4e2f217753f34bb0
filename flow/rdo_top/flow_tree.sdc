# Flow constraints for rdo_top once the clock tree is built
source flow/rdo_top/flow.sdc

# scan_en changes only between shifts of the 100 MHz shift clock, that is
# eleven clk or five aclk periods apart, and both sign-off modes hold it
# constant. Its paths to the scan flops and clock gates get that many
# cycles, so that repair spends nothing on them at the functional periods.
set_multicycle_path -setup 11 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold 10 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -setup -end 5 -from [get_ports scan_en] -to [get_clocks aclk]
set_multicycle_path -hold -end 4 -from [get_ports scan_en] -to [get_clocks aclk]
