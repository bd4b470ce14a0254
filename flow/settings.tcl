# ------------------------------------------------------------------
# settings.tcl  Design settings shared by every stage
# ------------------------------------------------------------------

set top      balsa_me
set sdc_file constraints/func.sdc

source flow/settings/platform.tcl

# Layout variant
# A stage reads the full-size macro's settings of its step and then, for the variant that LAYOUT_VARIANT names,
# the file of the same name in the variant's folder, whose values replace them.
proc source_settings {args} {
    set variant full
    if {[info exists ::env(LAYOUT_VARIANT)] && $::env(LAYOUT_VARIANT) ne ""} {
        set variant $::env(LAYOUT_VARIANT)
    }
    if {$variant ne "full" && ![file isdirectory flow/settings/$variant]} {
        error "layout variant $variant has no folder flow/settings/$variant"
    }
    foreach name $args {
        uplevel 1 [list source flow/settings/$name.tcl]
        if {$variant ne "full" && [file exists flow/settings/$variant/$name.tcl]} {
            uplevel 1 [list source flow/settings/$variant/$name.tcl]
        }
    }
}
