# After global placement: every port buffer beside its pin, then the shared
# steps. Global placement leaves a third of the SM port buffers over 20 um
# from their pins, and keeps every cell that is no member out of the
# retiming blocks' regions, so the L2 port buffers end up hundreds of um away
# and their nets cross the lanes. The buffer that timing-driven placement
# puts on a long port net counts as a port buffer too: one of lane 5's landed
# at the die's south edge, 515 um from its pin (-464 ps, runs/r13). Inside a
# region a buffer joins its group.

source $::env(FLOW_LIB)/setup.tcl

set moved 0
foreach bterm [[flow::block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} continue
    lassign [flow::pin_location $bterm] x y
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(input|output)\d+$} [$inst getName]] &&
            !([string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1)} continue
        set master [$inst getMaster]
        $inst setLocation [expr {[flow::dbu $x] - [$master getWidth] / 2}] \
            [expr {[flow::dbu $y] - [$master getHeight] / 2}]
        incr moved
    }
}
if {$moved == 0} {
    flow::fail "no port buffers found"
}
utl::info FLW 948 "$moved port buffers moved beside their pins"

source $::env(FLOW_LIB)/global_place.tcl
