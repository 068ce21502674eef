# ==============================================================
# check_macro_antenna.tcl  Antenna ratio of SRAM and port inputs
# ==============================================================

read_db $::env(MACRO_ANTENNA_ODB)
source flow/macro_antenna.tcl

set over [macro_antenna_check [macro_antenna_figures]]
foreach item $over {
    lassign $item iterm layer value limit
    puts [format "FAIL macro_antenna: %s/%s on %s, %s ratio %.1f against %.1f" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] $layer $value $limit]
}
if {[llength $over] > 0} {
    exit 1
}
puts "PASS macro_antenna: every SRAM and port net input within the cumulative ratio"
