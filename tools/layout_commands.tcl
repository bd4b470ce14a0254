# ------------------------------------------------------------------
# layout_commands.tcl  OpenROAD fan-in and fan-out names in laypnr
# ------------------------------------------------------------------

# laypnr walks the netlist with get_fanin and get_fanout, which take the same options.
if {[info commands all_fanout] eq ""} {
    proc all_fanout {args} { get_fanout {*}$args }
}
if {[info commands all_fanin] eq ""} {
    proc all_fanin {args} { get_fanin {*}$args }
}
