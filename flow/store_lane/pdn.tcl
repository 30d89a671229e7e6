# Lane supply grid: M1 and M2 rails, M5 and M6 straps, pins on M6.
# The M6 straps keep out of the reserved bands.

source $::env(FLOW_LIB)/setup.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
set strap_width 0.288
set strap_spacing 0.096
lassign [flow::die] die_x1 die_y1 die_x2 die_y2
lassign [flow::core] core_x1 core_y1
lassign [flow::strap_offsets [expr {$die_y2 - $die_y1}] [expr {2 * $strap_width + $strap_spacing}]] \
    m6_offset m6_pitch

# Stripe offsets count from the core, band heights from the die
set m6_offset [expr {$m6_offset - ($core_y1 - $die_y1)}]
set m6_offset [expr {$m6_offset - $m6_pitch * floor($m6_offset / $m6_pitch)}]

define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Rows inside the macro channels end between straps at 5.4 um, and run 6's
# worst drop sat on such a row end. Straps at 2.7 um reach every row segment.
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width $strap_width -spacing $strap_spacing \
    -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Staging macros: their M4 rails meet the M5 straps that cross them
define_pdn_grid -name staging -macro -cells $flow::staging_master -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid staging -layers {M4 M5}
