# ==============================================================
# timing_model.tcl  Liberty timing model of cpr_top at one corner
# ==============================================================

set views  $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_verilog $views/cpr_top.v
link_design cpr_top
read_spef $::env(VIEWS_SPEF)

# The model SDC is cpr_top_func.sdc without set_driving_cell, because the
# model would count the driver's delay into every arc.
read_sdc $::env(VIEWS_MODEL_SDC)

write_timing_model -library_name cpr_top_$corner -cell_name cpr_top $::env(VIEWS_MODEL)

report_clock_latency -clock [all_clocks]
report_parasitic_annotation
