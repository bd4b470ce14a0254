# ------------------------------------------------------------------
# dump_netlist.tcl  Cells and connections of a database or netlist
# ------------------------------------------------------------------

source flow/load.tcl

# A routed database, or a synthesized netlist linked on the kit's cells
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
    read_db $::env(DATABASE)
} else {
    read_physical_libraries
    read_verilog $::env(NETLIST)
    link_design $top
}
set block [ord::get_db_block]

# One line a port, a cell and a connected pin, tab-separated so that names keep their escapes
set out [open $::env(DUMP) w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    puts $out [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] \t]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $out [join [list cell [$inst getName] [$master getName]] \t]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $out [join [list pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] \t]
    }
}
close $out
puts "dump: [llength [$block getInsts]] cells, [llength [$block getNets]] nets -> $::env(DUMP)"
