# ------------------------------------------------------------------
# layout_settings.tcl  Settings of laypnr's own for every stage
# ------------------------------------------------------------------

# Placement-stage wire estimates foretell extraction by the kit's rules, not only setRC's layer values.
set_extraction_rules_file $rcx_rules
