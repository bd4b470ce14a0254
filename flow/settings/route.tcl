# ------------------------------------------------------------------
# route.tcl  Settings of global and detailed routing and fill
# ------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves for pin access and vias. M6 and M7 reach no cell
# pins and carry the only horizontal and vertical tracks over the banks, so they keep more.
set route_adjustments {
    M2-M5 0.25
    M6-M7 0.10
}

# Repair on global routes (ps)
set setup_margin      5
set hold_margin       10

# Detailed routing
set route_iterations  64

# Fill, widest first, in every threshold flavour, since each gap takes the flavour of its neighbours
set fill_cells [concat {*}[lmap {vt tag} $flavours { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
