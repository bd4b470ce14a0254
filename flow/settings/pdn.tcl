# ------------------------------------------------------------------
# pdn.tcl  Settings of the power grid
# ------------------------------------------------------------------

set power_net  VDD
set ground_net VSS

# Straps: layer, width, pitch of a VDD and VSS pair, offset (um)
set straps {
    M5  0.120  10.80  1.35
    M6  0.288  10.80  2.70
    M8  0.544  21.60  5.40
    M9  1.600  21.60  5.40
}
set rail_width 0.018
set pin_layer  M9

# Via cut pitch of the stack from M5 to M8 and between M8 and M9 (um)
set stack_cut_pitch 0.078
set top_cut_pitch   0.114

# Room around the SRAMs in which their own grid joins the M4 supply pins
set macro_grid_halo 2.0
