# ==============================================================
# shift.sdc  Scan shift sign-off mode of cpr_top
# ==============================================================

set ::cpr_sdc_mode shift
source flow/cpr_top.sdc
