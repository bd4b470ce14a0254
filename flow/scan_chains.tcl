# ------------------------------------------------------------------
# scan_chains.tcl  Tracing the scan chains and writing their list
# ------------------------------------------------------------------

# Cells that pass a scan or clock signal on unchanged or inverted
proc is_repeater {master} {
    regexp {^(BUF|HB)} [$master getName]
}

proc is_inverter {master} {
    regexp {^(INV|CKINV)} [$master getName]
}

proc is_scan_flop {master} {
    string match SDFH* [$master getName]
}

proc first_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc first_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ------------------------------------------------------------------
# Clock domain
# ------------------------------------------------------------------

# The clock port behind a flip-flop's clock pin, followed back through buffers, inverters and clock gates.
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $master] || [is_inverter $master]} {
            set net [[first_input $inst] getNet]
        } else {
            break
        }
    }
    return ""
}

# ------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------

# Scan inputs and scan_out ports reached from a net through buffers and inverters, each as
# {kind object inversions}. Functional loads are passed over.
proc scan_loads {net} {
    set found {}
    set front [list [list $net 0]]
    while {[llength $front]} {
        set front [lassign $front head]
        lassign $head net inversions
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[is_repeater $master] || [is_inverter $master]} {
                set next [[first_output $inst] getNet]
                if {$next ne "NULL"} {
                    lappend front [list $next [expr {$inversions + [is_inverter $master]}]]
                }
            }
        }
    }
    return $found
}

# The chain from scan_in[INDEX] to its scan_out port as a dict: clock, the flip-flops in shift order with the
# parity of inversions from scan_in to the value each one holds, the output port and its parity. SDFH has
# only QN, so each hop from one flip-flop to the next inverts once more.
proc trace_chain {block index} {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        error "scan_in\[$index\] is not connected"
    }
    set net    [$in_port getNet]
    set parity 0
    set flops  {}
    set clocks {}
    set hop    1
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "chain $index: a net after [llength $flops] flip-flops reaches [llength $loads] scan inputs or outputs, not one"
        }
        lassign [lindex $loads 0] kind object inversions
        set parity [expr {($parity + $inversions + ($hop ? 0 : 1)) % 2}]
        if {$kind eq "port"} {
            return [dict create clocks [lsort -unique $clocks] flops $flops \
                out_port [$object getName] out_parity $parity]
        }
        if {[llength $flops] > 100000} {
            error "chain $index does not end"
        }
        lappend flops [list $object $parity]
        lappend clocks [clock_port $object]
        set net [[$object findITerm QN] getNet]
        set hop 0
        if {$net eq "NULL"} {
            error "chain $index ends on [$object getName], whose QN is open"
        }
    }
}

# ------------------------------------------------------------------
# Chain rules
# ------------------------------------------------------------------

# Every scan flip-flop in exactly one chain, each chain within one clock domain, from scan_in[i] to
# scan_out[i], no longer than the limit and not ending on a synchronizer's first stage.
proc check_chains {block chains} {
    global chain_clocks max_chain_length first_stage_pattern
    set faults {}
    set seen {}
    dict for {index chain} $chains {
        set clocks [dict get $chain clocks]
        set flops  [dict get $chain flops]
        set want   [dict get $chain_clocks $index]
        if {$clocks ne [list $want]} {
            lappend faults "chain $index is clocked by {$clocks}, not $want"
        }
        if {[dict get $chain out_port] ne "scan_out\[$index\]"} {
            lappend faults "chain $index ends at [dict get $chain out_port]"
        }
        if {[llength $flops] > $max_chain_length} {
            lappend faults "chain $index holds [llength $flops] flip-flops, over $max_chain_length"
        }
        if {![llength $flops]} {
            lappend faults "chain $index is empty"
            continue
        }
        set last [[lindex $flops end 0] getName]
        if {[string match $first_stage_pattern $last]} {
            lappend faults "chain $index ends on the synchronizer stage $last"
        }
        foreach entry $flops {
            set name [[lindex $entry 0] getName]
            if {[dict exists $seen $name]} {
                lappend faults "$name stands in chains [dict get $seen $name] and $index"
            }
            dict set seen $name $index
        }
    }
    foreach inst [$block getInsts] {
        if {[is_scan_flop [$inst getMaster]] && ![dict exists $seen [$inst getName]]} {
            lappend faults "[$inst getName] is in no chain"
        }
    }
    return $faults
}

proc trace_chains {block} {
    global chain_clocks
    set chains {}
    foreach index [lsort -integer [dict keys $chain_clocks]] {
        dict set chains $index [trace_chain $block $index]
    }
    return $chains
}

# ------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------

# The list has one line per chain and one per flip-flop, in shift order, fields separated by blanks:
#   chain INDEX CLOCK LENGTH scan_in[INDEX] scan_out[INDEX] OUT_PARITY
#   flop  INDEX POSITION PARITY INSTANCE
# POSITION counts from 0 at the flip-flop nearest scan_in. With scan_en at 1, a bit b shifted in at
# scan_in[INDEX] stands in the flip-flop at POSITION as b xor PARITY after POSITION + 1 rising edges of CLOCK,
# and leaves at scan_out[INDEX] as b xor OUT_PARITY after LENGTH edges. INSTANCE is the flip-flop's name in the
# netlist, without the escape backslash. Lines starting with # are comments.
proc write_chains {chains file} {
    set out [open $file w]
    puts $out "# Scan chains of the layout, traced from its database"
    dict for {index chain} $chains {
        set flops [dict get $chain flops]
        puts $out [format "chain %d %s %d scan_in\[%d\] %s %d" $index [lindex [dict get $chain clocks] 0] \
            [llength $flops] $index [dict get $chain out_port] [dict get $chain out_parity]]
        set position 0
        foreach entry $flops {
            lassign $entry inst parity
            puts $out [format "flop %d %d %d %s" $index $position $parity [string map {\\ ""} [$inst getName]]]
            incr position
        }
    }
    close $out
}

# A chain list is written only for chains that keep the rules.
proc write_checked_chains {block file} {
    set chains [trace_chains $block]
    set faults [check_chains $block $chains]
    if {[llength $faults]} {
        error "scan chains break their rules:\n[join [lrange $faults 0 19] \n]"
    }
    write_chains $chains $file
    dict for {index chain} $chains {
        puts [format "Chain %2d: %-7s %4d flip-flops, ends on %s" $index [lindex [dict get $chain clocks] 0] \
            [llength [dict get $chain flops]] [[lindex [dict get $chain flops] end 0] getName]]
    }
}
