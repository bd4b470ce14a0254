# ------------------------------------------------------------------
# cts.tcl  Clock-tree stage settings of the compact derivative
# ------------------------------------------------------------------

# The cells whose centres lie in this box (um) are legalized once more after the repairs with one site of padding
# on each side. The box spans the centre gap west of the queue stack (x 84 to 110 um) in the network band's upper
# half (y 36 um to the band's top). The bank read-select lanes from banks 0 and 1 to banks 2 and 3 run along the
# band's top rows there, through the window writer's place registers, and without the padding a horizontal gcell
# edge at y = 44.5 um overflowed by one track in the global route after the repairs (run R53).
set padded_box   {84 36 110 49.92}
set padded_sites 1
