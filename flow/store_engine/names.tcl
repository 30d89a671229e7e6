# Net names that clash with an instance's name

# The hand-built clock trunk and branches name each buffer's output net as
# the buffer itself, and Verilog readers refuse a net and a cell of one name
# (Yosys: "Cannot add cell `\clock_east_north_0'"; Icarus; OpenSTA then loses
# the SPEF's pins). Each such net gets the suffix _net. Renaming after the
# final report's extraction lost the routing patches, which the extraction
# drops from the database in memory (sign-off's routing check then counted
# 38,590 M2 minimum-area markers), so it is done before any extraction.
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
