# store_engine constraints, in ps and fF; SIGNOFF_MODE picks func (default) or shift
source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "store_engine.sdc: no mode $mode (func or shift)"
}

proc ports_of {direction patterns} {
    set found {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq $direction} {
            lappend found $port
        }
    }
    return $found
}

# Clocks
if {$mode eq "shift"} {
    set core_period 10000
    set fab_period 10000
} else {
    set core_period 952
    set fab_period 4000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 120 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# A staging macro at this level has a typical view only, so it takes 10% each
# way. The lanes' own views cover every corner.
if {[llength [get_lib_cells -quiet */fakeram_256x64]]} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
}

# Test controls
if {$mode eq "shift"} {
    # Shift: every scan flop loads SI and the clock gates are forced open.
    set_case_analysis 1 [get_ports scan_en]
    # Shift: the reset synchronisers are bypassed, so the tester drives the resets.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional operation: the scan muxes pass D and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
    # Functional operation: the resets reach the logic only through their synchronisers.
    set_case_analysis 0 [get_ports test_mode]
}

# Sector-aligned address bits
set tied_low {}
foreach bus {sm_req_addr l2_wr_addr} {
    for {set bit 0} {$bit < 5} {incr bit} {
        lappend tied_low {*}[get_pins "u_lane*/$bus\[$bit\]"]
    }
}
# The lanes tie address bits 4:0 low, so their views give these pins no arcs.
# Holding them at 0 lets the ports and retiming flops behind them count as constant.
set_case_analysis 0 $tied_low

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival core_clk]
set fab [at_mean_arrival fab_clk]

# SM commands, requests, responses and barriers, through port buffers to the lanes
set command [ports_of input {sm*_cmd_* sm*_req_ready}]
set_input_delay {*}$core -max 430 $command
set_input_delay {*}$core -min 0 $command
set response [ports_of input {sm*_rsp_*}]
set_input_delay {*}$core -max 470 $response
set_input_delay {*}$core -min 0 $response
set request [ports_of output {sm*_cmd_ready sm*_req_*}]
set_output_delay {*}$core -max 430 $request
set_output_delay {*}$core -min 0 $request
set barrier [ports_of output {sm*_bar_*}]
set_output_delay {*}$core -max 470 $barrier
set_output_delay {*}$core -min 0 $barrier

# L2 crossbar links, from and to the east column's registers
set l2_out [ports_of output {l2x*_wr_*}]
set_output_delay {*}$core -max 380 $l2_out
set_output_delay {*}$core -min 0 $l2_out
set l2_in [ports_of input {l2x*_credit l2x*_ack_*}]
set_input_delay {*}$core -max 380 $l2_in
set_input_delay {*}$core -min 0 $l2_in

# AHB-Lite
set ahb_in [ports_of input {ahb_*}]
set_input_delay {*}$fab -max 1600 $ahb_in
set_input_delay {*}$fab -min 0 $ahb_in
set ahb_out [ports_of output {ahb_*}]
set_output_delay {*}$fab -max 1600 $ahb_out
set_output_delay {*}$fab -min 0 $ahb_out

# Scan chains: bits 0 to 17 on core_clk (the lanes' 16 and two of the top's), bit 18 on fab_clk
if {$mode eq "shift"} {
    set scan_budget 3000
} else {
    set scan_budget 100
}
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 18} {incr bit} {
    lappend core_scan_in [get_ports "scan_in\[$bit\]"]
    lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fab -max $scan_budget [get_ports {scan_in[18]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$fab -max $scan_budget [get_ports {scan_out[18]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[18]}]

# Resets
# core_rst_n is asynchronous and only clears reset synchronisers, in the lanes,
# in the top and in the fab_clk copy (in shift it drives the logic through their
# bypass), so it is bounded from the port to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# fab_rst_n is asynchronous in the same way and clears the fabric synchroniser and
# its core_clk copy, so it takes the same bound.
set_max_delay -ignore_clock_latency $core_period -from [get_ports fab_rst_n]

# Crossings between the unrelated clocks
# Lane enables go to core_clk by a four-phase handshake, and the error
# acknowledge returns the same way. Each request passes a two-flop synchroniser
# and the enables stay held until the acknowledge returns, so one core period
# bounds every path into core_clk, ahead of the synchronised request.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fab_clk] -to [get_clocks core_clk]
# The handshake holds the data while it is sampled, so hold between the
# unrelated clocks is not checked.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Error events and the configuration acknowledge go to fab_clk by the same
# scheme, with the error snapshot held, bounded by one fabric period.
set_max_delay -ignore_clock_latency $fab_period -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The snapshot is held while the fabric side samples it, so hold between the
# unrelated clocks is not checked.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
