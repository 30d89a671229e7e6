# Before the final report of the top: the common step (M8 and M9 resistance),
# then the net names. The hand-built clock trunk and branches name each
# buffer's output net as the buffer itself, and Verilog readers refuse a net
# and a cell of one name (Yosys: "Cannot add cell `\clock_east_north_0'";
# Icarus; OpenSTA then loses the SPEF's pins). Each such net gets the suffix
# _net here, before the stock report writes the database, DEF and netlist and
# extracts the SPEF. Renaming after that step lost the routing patches, which
# the extraction drops from the database in memory (sign-off's routing check
# then counted 38,590 M2 minimum-area markers).

source $::env(FLOW_LIB)/final.tcl
source $::env(FLOW_LIB)/setup.tcl

proc flow::rename_clashing_nets {} {
    set block [flow::block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        set new ${name}_net
        while {[$block findNet $new] ne "NULL"} {
            append new _
        }
        $net rename $new
        incr renamed
    }
    return $renamed
}

utl::info FLW 950 "[flow::rename_clashing_nets] nets renamed that had an instance's name"
