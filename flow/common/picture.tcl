# Picture of a level: cells, macros, pins and the M6 band blockages, and with
# PICTURE_NETS=1 the signal and clock wiring of a routed database

read_db $::env(PICTURE_ODB)

set block [ord::get_db_block]
set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
              [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set width [expr {[lindex $area 2] - [lindex $area 0]}]
set nets [expr {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) eq "1"}]
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 3000}]

# The offscreen display has no window to fit, so the area is given
gui::set_display_controls "Nets/Signal" visible $nets
gui::set_display_controls "Nets/Clock" visible $nets
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -resolution [expr {$width / double($pixels)}] $::env(PICTURE_FILE)
