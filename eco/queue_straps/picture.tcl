# ------------------------------------------------------------------
# picture.tcl  Picture of the queue stack's M5 and supplies
# ------------------------------------------------------------------

source flow/settings.tcl
source eco/queue_straps/settings.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $::env(DEF)

# The stack and 3 um around it, with the supply nets on M4 to M6 and their vias
set block [ord::get_db_block]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $strap_master} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set margin [ord::microns_to_dbu 3.0]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + $margin}]

set hidden [list -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
foreach layer {M1 M2 M3 M7 M8 M9 V1 V2 V3 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 400 -area [lmap value [list $x0 $y0 $x1 $y1] { ord::dbu_to_microns $value }] {*}$hidden \
    $::env(IMAGE)
