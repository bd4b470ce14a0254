# ------------------------------------------------------------------
# eco.tcl  Settings of the timing ECO on the routed database
# ------------------------------------------------------------------

# Views repaired one a session: hold at the fast corner first, so that setup repair at the slow corner sees the
# hold buffers and keeps them.
set eco_views         {shift-fast func-fast shift-slow func-slow}

# Slack kept at every endpoint (ps). Timed one view a session on the sign-off command's extraction, the flow's
# timer read no endpoint more than 0.12 ps better than sign-off on the layout of run R13, so a margin of 2 ps
# holds that and the change of the new cells' wires from their estimate to the routed extraction. Hold keeps
# 6 ps, because a parent that times the block flat reads hold inside it up to about 6 ps worse than the block
# alone. The environment's ECO_HOLD_MARGIN replaces the hold margin for one run.
set eco_setup_margin  2
set eco_hold_margin   6
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
    set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}

# Endpoints listed in the report: those within this much of the margin (ps)
set eco_report_window 20
