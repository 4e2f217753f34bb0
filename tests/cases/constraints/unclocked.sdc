# Constraints of tests/cases/constraints/unclocked.v: other_clk has no clock.
create_clock -name clk -period 0.909 [get_ports clk]
set_input_delay 0.1 -clock clk [get_ports d]
set_output_delay 0.1 -clock clk [get_ports q]
