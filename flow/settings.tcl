# ------------------------------------------------------------------
# settings.tcl  Design settings shared by every stage
# ------------------------------------------------------------------

set top      balsa_me
set sdc_file constraints/func.sdc

source flow/settings/platform.tcl
