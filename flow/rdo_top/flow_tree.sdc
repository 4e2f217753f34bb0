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

# Shift mode lets clk and aclk arrive 50 ps apart at the ports, against 20 ps
# in func mode, so hold between the two clocks is repaired to the shift
# figure. With the func figure, seven AXI read-data registers missed hold by
# 19.9 ps at FF in shift mode (top sign-off 1).
set_clock_uncertainty -hold 58 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 58 -from [get_clocks aclk] -to [get_clocks clk]
