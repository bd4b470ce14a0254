# ------------------------------------------------------------------
# scan.tcl  Plain flip-flops swapped for scan flip-flops
# ------------------------------------------------------------------

source flow/load.tcl
source_settings scan

open_stage floorplan

set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [[$block findBTerm $scan_enable_port] getNet]

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# The scan twin has two pins more, so each flip-flop is rebuilt under its own name on the same nets. Until the
# chains are stitched after placement, each scan input reads the flip-flop's own output, which costs no wire
# and leaves the function alone whatever the enable does.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    if {[dict exists $nets QN]} {
        [$scan findITerm SI] connect [dict get $nets QN]
    } else {
        [$scan findITerm SI] connect [dict get $nets D]
    }
    incr swapped
}

# ------------------------------------------------------------------
# Count
# ------------------------------------------------------------------

set plain 0
set kept  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        incr plain
        lappend kept [$inst getName]
    }
}
puts "Scan: $swapped flip-flops swapped, $plain sequential cells without scan"
if {$plain} {
    error "flip-flops without a scan twin: [lrange $kept 0 9]"
}

save_stage scan
