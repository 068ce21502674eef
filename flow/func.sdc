# ==============================================================
# func.sdc  Functional sign-off mode of cpr_top
# ==============================================================

set ::cpr_sdc_mode func
source flow/cpr_top.sdc
