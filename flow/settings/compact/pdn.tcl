# ------------------------------------------------------------------
# pdn.tcl  Power grid settings of the compact derivative
# ------------------------------------------------------------------

# M5 pairs every 3.6 um, three times release 2.0's density, so that two VDD and three VSS straps cross the queue
# macros' M4 supply pins. At 10.8 um one strap of each crossed them, and the drop at their pins was 2.90% on VDD and
# 3.26% on VSS (run R34).
set straps {
    M5  0.120   3.60  1.35
    M6  0.288  10.80  2.70
    M8  0.544  21.60  5.40
    M9  1.600  21.60  5.40
}
