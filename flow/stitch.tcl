# ------------------------------------------------------------------
# stitch.tcl  Scan chains stitched by location after global placement
# ------------------------------------------------------------------

source flow/load.tcl
source_settings scan
source_settings place
source flow/scan_chains.tcl

open_stage global_place

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers

proc centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_x {inst} { lindex [centre $inst] 0 }

# ------------------------------------------------------------------
# Flip-flops by clock
# ------------------------------------------------------------------

set domains {}
foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} continue
    set clock [clock_port $inst]
    if {$clock ni [dict values $chain_clocks]} {
        error "[$inst getName] is clocked from '$clock', which no chain serves"
    }
    dict lappend domains $clock [list [by_x $inst] $inst]
}

# ------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------

# Flip-flops in bands of rows, west to east in one band and east to west in the next, from the south up or
# from the north down.
proc serpentine {flops upward} {
    global chain_band_height
    set bands {}
    foreach inst $flops {
        lassign [centre $inst] x y
        dict lappend bands [expr {int(floor($y / $chain_band_height))}] [list $x $inst]
    }
    set order {}
    set eastward 1
    foreach band [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
        set row [lsort -real [expr {$eastward ? "-increasing" : "-decreasing"}] -index 0 [dict get $bands $band]]
        foreach entry $row {
            lappend order [lindex $entry 1]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

# A chain's stripe is run north along its west half and back south along its east half, so that both of its
# ends lie at the south edge beside the scan pins.
proc out_and_back {stripe} {
    set stripe [lmap entry [lsort -real -index 0 $stripe] { lindex $entry 1 }]
    set half   [expr {[llength $stripe] / 2}]
    concat [serpentine [lrange $stripe 0 $half-1] 1] [serpentine [lrange $stripe $half end] 0]
}

# A chain that would end on a synchronizer's first stage ends instead on the nearest flip-flop before it,
# and the two change places.
proc end_off_synchronizer {order} {
    global first_stage_pattern
    set last [expr {[llength $order] - 1}]
    for {set k $last} {$k >= 0} {incr k -1} {
        if {![string match $first_stage_pattern [[lindex $order $k] getName]]} break
    }
    if {$k < 0} {
        error "every flip-flop of a chain is a synchronizer's first stage"
    }
    set moved [lindex $order $last]
    lset order $last [lindex $order $k]
    lset order $k $moved
    return $order
}

# Each clock's flip-flops are cut, west to east, into as many stripes of equal count as it has chains.
set orders {}
dict for {clock flops} $domains {
    set indices [lsort -integer [dict keys [dict filter $chain_clocks value $clock]]]
    set flops   [lsort -real -index 0 $flops]
    set share   [expr {int(ceil(double([llength $flops]) / [llength $indices]))}]
    if {$share > $max_chain_length} {
        error "$clock has [llength $flops] flip-flops for [llength $indices] chains, over $max_chain_length a chain"
    }
    foreach index $indices {
        set stripe [lrange $flops 0 $share-1]
        set flops  [lrange $flops $share end]
        dict set orders $index [end_off_synchronizer [out_and_back $stripe]]
    }
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block flop} {
    set pin [$flop findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $pin connect $net
    }
    return $net
}

# The RTL ties scan_out low, through the port's buffer where it has one. The buffer stays and takes the
# chain's last flip-flop, and the tie cell goes once nothing else hangs on it.
proc drive_scan_out {block name net} {
    set bterm  [$block findBTerm $name]
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        $bterm connect $net
        return
    }
    set inst [$driver getInst]
    if {[is_repeater [$inst getMaster]]} {
        set input [first_input $inst]
        $input disconnect
        $input connect $net
    } elseif {[string match TIE* [[$inst getMaster] getName]]} {
        $bterm connect $net
    } else {
        error "$name is driven by [$inst getName], not by a tie or a port buffer"
    }
}

dict for {index order} $orders {
    set net [port_net $block "scan_in\[$index\]"]
    foreach flop $order {
        set pin [$flop findITerm SI]
        $pin disconnect
        $pin connect $net
        set net [output_net $block $flop]
    }
    drive_scan_out $block "scan_out\[$index\]" $net
}

# Each scan input gets a buffer of its own at its pin, as the other inputs got before placement, so that no
# chain's first flip-flop is reached by the bare port wire.
set core [$block getCoreArea]
dict for {index order} $orders {
    set name "scan_in\[$index\]"
    set pin [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    insert_buffer -buffer_cell $port_buffer -net $name -location [list $x $y] \
        -buffer_name scan_in_buffer_$index -net_name scan_in_$index
}

set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[first_output $inst] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "Scan: $removed tie cells freed by the chains removed"

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# The nets from the scan pins to the chains' ends are long, and each chain input is one more load on a
# functional output.
estimate_parasitics -placement
repair_design

global_connect
check_supplies $block

# ------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------

write_checked_chains $block $flow_dir/scan_chains.txt
save_stage stitch
