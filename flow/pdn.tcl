# ==============================================================
# pdn.tcl  Power grid of cpr_top
# ==============================================================

# ==============================================================
# Supply nets
# ==============================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================
# Standard cell grid
# ==============================================================

# Rails join the TopMetal1 straps through full via stacks. The straps are
# the block's supply pins, where the chip's TopMetal2 grid lands.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.00 -pitch 75.60 -offset 13.60 -spacing 4.00

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ==============================================================
# SRAM grid
# ==============================================================

# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run north-south on Metal4
# across the whole macro. East-west Metal5 straps cross them and rise to
# the TopMetal1 straps that pass over the macro.
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend sram_masters [$master getName]
        }
    }
}

define_pdn_grid -macro -name sram_grid -cells $sram_masters -voltage_domains CORE \
    -orient {R0 MX} -halo {0 0 0 0} -grid_over_boundary

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.00 -pitch 20.00 -offset 5.00 -spacing 2.00

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
