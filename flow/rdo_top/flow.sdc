# Flow constraints for rdo_top: the functional mode with scan_en free, so that
# placement and repair also see the shift paths between scan flops.
source constraints/rdo_top.func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 300 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
