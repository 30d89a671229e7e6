# After global placement: the east edge's port buffers beside their pins,
# then the shared steps. Global placement keeps every cell that is no member
# out of the east column's regions, so it leaves these buffers hundreds of um
# from their pins; once inside a region they join its group.

source $::env(FLOW_LIB)/setup.tcl

lassign [flow::core] core_x1 core_y1 core_x2 core_y2
set edge [flow::dbu $core_x2]
set moved 0
foreach bterm [[flow::block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] < $edge} continue
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
        set master [$inst getMaster]
        $inst setLocation [expr {$edge - [$master getWidth]}] [expr {$y - [$master getHeight] / 2}]
        incr moved
    }
}
if {$moved == 0} {
    flow::fail "no port buffers found on the east edge"
}
utl::info FLW 948 "$moved port buffers of the east edge moved beside their pins"

source $::env(FLOW_LIB)/global_place.tcl
