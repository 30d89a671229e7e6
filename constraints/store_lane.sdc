# store_lane constraints, in ps and fF; SIGNOFF_MODE picks func (default) or shift
source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "store_lane.sdc: no mode $mode (func or shift)"
}

# Timing views for the top are written with LANE_VIEWS=1
set views [expr {[info exists ::env(LANE_VIEWS)] && $::env(LANE_VIEWS) eq "1"}]

proc ports_of {direction patterns} {
    set found {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq $direction} {
            lappend found $port
        }
    }
    return $found
}

# core_clk
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 952
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The staging macros come with a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Test controls
if {$views} {
    # A view leaves scan_en free, so that it carries the scan arcs that the top
    # times in shift. The reset bypass stays off, because a view can't see the
    # top's test_mode and would show the raw reset reaching the lane's outputs.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift: every scan flop loads SI and the clock gates are forced open.
    set_case_analysis 1 [get_ports scan_en]
    # Shift: the reset synchroniser is bypassed, so the tester drives the reset.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional operation: the scan muxes pass D and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
    # Functional operation: the reset reaches the logic only through its synchroniser.
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
# A view leaves the clock port undriven, because write_timing_model would add
# that driver's delay to every arc. LANE_VIEW_SLEW gives the inputs a fixed
# slew in place of the driver, for the views' input checks at each slew.
if {$views} {
    set driven [all_inputs -no_clocks]
} else {
    set driven [all_inputs]
}
if {$views && [info exists ::env(LANE_VIEW_SLEW)]} {
    set_input_transition $::env(LANE_VIEW_SLEW) $driven
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven
}
set_load 5 [all_outputs]

set core [at_mean_arrival core_clk]

# SM side, straight to the engine pins through one port buffer
set command [ports_of input {sm_cmd_valid sm_cmd_first sm_cmd_last sm_cmd_data* sm_req_ready}]
set_input_delay {*}$core -max 450 $command
set_input_delay {*}$core -min 0 $command
set response [ports_of input {sm_rsp_*}]
set_input_delay {*}$core -max 510 $response
set_input_delay {*}$core -min 0 $response
set request [ports_of output {sm_cmd_ready sm_req_*}]
set_output_delay {*}$core -max 450 $request
set_output_delay {*}$core -min 0 $request
set barrier [ports_of output {sm_bar_*}]
set_output_delay {*}$core -max 490 $barrier
set_output_delay {*}$core -min 0 $barrier

# Spine side, to and from the top's registers
set spine_out [ports_of output {l2_wr_* trk_total_* err_*}]
set_output_delay {*}$core -max 620 $spine_out
set_output_delay {*}$core -min 0 $spine_out
set spine_in [ports_of input {l2_credit trk_cpl_* cfg_*}]
set_input_delay {*}$core -max 600 $spine_in
set_input_delay {*}$core -min 0 $spine_in

# Scan chains
if {$mode eq "shift"} {
    set scan_budget 4000
} else {
    set scan_budget 200
}
set_input_delay {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Reset
# core_rst_n is asynchronous and only clears the reset synchroniser (and, in
# shift, drives the logic through its bypass), so it is bounded from the port
# to one core period instead of being timed against core_clk.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
