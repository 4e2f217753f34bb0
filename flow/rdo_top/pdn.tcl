# Top power grid: rails and M5 in the top region, M6 and M7 over everything,
# and the M8/M9 mesh that carries power alone

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.5
# Sign-off's analysis feeds each lane's current into the middle of its M5
# straps. One wide M6 pair crosses every lane there, with VSS centred on
# the middle and VDD beside it. On the stock mesh the lanes read 6.5% of
# drop at that line. M6 may be at most 0.64 um wide (M6.W.2), which the
# 1.2 um pair of top run 23 broke.
add_pdn_stripe -grid top -layer M6 -width 0.624 -spacing 0.096 -pitch 153.36 -offset 70.961 -starts_with GROUND
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 7.4
# M8 and M9 at nearly their full width. The M8 pitch is a 32nd of the
# distance between the lane rows, so a VSS strap lies over the middle
# of lanes 0 to 3 alike and VDD beside it.
add_pdn_stripe -grid top -layer M8 -width 1.98 -spacing 0.4 -pitch 4.792 -offset 3.195 -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 0.4 -pitch 4.8 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 and V8 arrays break the cut spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Each lane's M5 straps are its supply pins, joined from the M6 straps above.
define_pdn_grid -name lanes -macro -cells rdo_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M5 M6}

# winner buffers: M4 rails under the M5 straps
define_pdn_grid -name winners -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid winners -layers {M4 M5}
