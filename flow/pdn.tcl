# ------------------------------------------------------------------
# pdn.tcl  Power grid of balsa_me
# ------------------------------------------------------------------

source flow/load.tcl
source_settings pdn

open_stage scan

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# Rails on M1 and M2 under the cells, M5 and M6 straps over the core and the SRAMs, and M8 and M9 straps across
# the block whose M9 shapes are its supply pins. M7 carries signals only, and M6 runs parallel to M8, so M8 is
# reached from the M5 straps through stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width pitch offset} $straps {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $top_cut_pitch

# ------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------

# The SRAMs' supply pins run along M4 across the whole macro, and the core's M5 straps cross them.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo $macro_grid_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

# A supply shape or pin that the grid does not reach stops the stage.
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net -floorplanning
}
check_supplies [ord::get_db_block]

save_stage pdn
write_def $flow_dir/pdn.def
