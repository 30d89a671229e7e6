# Engine supply grid: rails and M5/M6 straps for the spine's cells, M7 across
# everything, M8 and M9 for the supply. M6 straps that would enter a band are
# left out, and the lanes join through their M6 pins. The supplies enter at
# the bumps (bumps.tcl), so the straps are no pins.

source $::env(FLOW_LIB)/setup.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name engine -voltage_domains CORE
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
# VDD and VSS alternate every 12.5 um on M8 and M9, so that the bumps of both
# nets, 50 um apart, each find a strap of their own net under them
add_pdn_stripe -grid engine -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid engine -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
# Wider cut pitches keep V6 and V8 within the deck's spacing
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8}
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# Lanes: the M7 straps land on their M6 pins
define_pdn_grid -name lanes -macro -cells $flow::lane_master -voltage_domains CORE \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
