# ------------------------------------------------------------------
# layout_settings.tcl  Settings of laypnr's own for every stage
# ------------------------------------------------------------------

# Placement-stage wire estimates foretell extraction by the kit's rules, not only setRC's layer values.
set_extraction_rules_file $rcx_rules

# The routed ECO's repairs leave the layout's cells where they stand, and pad only the ends that miss the hold
# margin: by default the hold repair also pads ends that meet it, which took 1,000 buffers for 44 ends.
set eco_setup_options {-skip_cell_moves}
set eco_hold_options  {-skip_cell_moves -hold_missed_only}
