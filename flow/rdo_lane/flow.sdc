# Flow constraints for rdo_lane: the functional mode with scan_en free, so that
# placement and repair also see the shift paths between scan flops.
source constraints/rdo_lane.func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
