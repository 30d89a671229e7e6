# Stage checks, run in a session of their own: make's lane-floorplan and
# lane-gpl (and the top's) call this with CHECK_STAGE, CHECK_ODB and CHECK_SDC.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(FLOW_LIB)/setup.tcl

# The constraints set global variables of their own, so the checks keep theirs
# inside a procedure.
proc flow::run_checks {} {
    set stage $::env(CHECK_STAGE)
    set failures 0
    puts "Checking $::env(CHECK_ODB) after $stage"

    # Before placement only taps and macros have a fixed place (tie cells sit at
    # their unplaced loads). Every other cell is dropped from this session, which
    # writes no database, so that legality and grid connection are judged on the
    # fixed part alone.
    if {$stage eq "floorplan"} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
                odb::dbInst_destroy $inst
            }
        }
    }

    # Macros
    incr failures [flow::report_problems "macros inside the core, on grid, apart" [flow::macro_problems]]

    # Supplies
    incr failures [flow::report_problems "supply pins on supply nets" [flow::supply_problems]]
    foreach net {VDD VSS} {
        if {$stage eq "floorplan"} {
            set problems [flow::quiet_run [list check_power_grid -net $net]]
        } else {
            set problems [flow::quiet_run [list check_power_grid -net $net -floorplanning]]
        }
        incr failures [flow::report_problems "power grid of $net" $problems]
    }

    if {$stage eq "floorplan"} {
        # Rows, taps and macros before any standard cell is placed
        incr failures [flow::report_problems "legal placement" [flow::quiet_run {check_placement -verbose}]]
        incr failures [flow::report_problems "supply straps outside the bands" [flow::band_strap_problems]]
    } else {
        # The committed constraints, read as written: any warning fails
        set problems [flow::quiet_run [list read_sdc $::env(CHECK_SDC)]]
        incr failures [flow::report_problems "constraints read cleanly" $problems]
        set problems [flow::quiet_run {
            check_setup -verbose -unconstrained_endpoints -no_clock
        }]
        incr failures [flow::report_problems "every endpoint constrained" $problems]
    }

    if {$failures} {
        utl::error FLW 920 "$failures checks failed on $::env(CHECK_ODB)"
    }
    puts "All $stage checks passed"
}

flow::run_checks
