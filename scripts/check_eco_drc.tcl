# ==============================================================
# check_eco_drc.tcl  Routing DRC of a finished layout, by net
# ==============================================================

read_db $::env(ECO_DRC_ODB)
source flow/eco_drc.tcl

lassign [eco_drc_check $::env(ECO_DRC_DIR)] markers nets
if {[llength $markers] > 0} {
    puts "FAIL eco_drc: [llength $markers] markers on [dict size $nets] nets"
    exit 1
}
puts "PASS eco_drc: no marker of the tables $::eco_drc_tables"
