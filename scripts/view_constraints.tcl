# A level's constraints as its timing view reads them: VIEW_SDC names the committed file

# write_timing_model adds the clock port's driving cell to every arc, and
# OpenSTA cannot take a driving cell off a port again, so the clock ports are
# left out of the list before the committed file sets it.
rename set_driving_cell committed_set_driving_cell
proc set_driving_cell {args} {
    set driven {}
    foreach port [all_inputs -no_clocks] {
        dict set driven [get_full_name $port] 1
    }
    set ports [lmap port [lindex $args end] {expr {[dict exists $driven [get_full_name $port]] ? $port : [continue]}}]
    committed_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
source $::env(VIEW_SDC)
rename set_driving_cell {}
rename committed_set_driving_cell set_driving_cell

# The view keeps the scan arcs, which the chip times in shift, and test_mode
# stays at 0, since the view cannot see the chip's test_mode
unset_case_analysis [get_ports scan_en]
