# ------------------------------------------------------------------
# picture.tcl  Layout picture of a DEF
# ------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $::env(DEF)

# Metal and vias are hidden, so that cells, macros and the network band show. A routed picture keeps the
# signal layers above the rails of M1 and M2, and hides the top straps.
set shown {}
if {[info exists ::env(WIRES)]} {
    set shown {M3 M4 M5 M6 M7 V3 V4 V5 V6}
}
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {$layer ni $shown} {
        lappend hidden -display_option [list Layers/$layer false]
    }
}

set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
save_image -width $width {*}$hidden $::env(IMAGE)
