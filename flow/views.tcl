# ==============================================================
# views.tcl  Abstract, netlist and parasitics of cpr_top
# ==============================================================

set results $::env(FLOW_RESULTS)
set views   $::env(VIEWS_DIR)

read_db $results/6_final.odb

# ==============================================================
# Abstract
# ==============================================================

# The block fills Metal1 to Metal5 and carries its straps on TopMetal1,
# so every layer it uses is obstructed whole and only TopMetal2 is left
# to the chip over the block.
write_abstract_lef -bloat_occupied_layers $views/work/cpr_top_abstract.lef

# ==============================================================
# Netlist
# ==============================================================

set removed {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend removed [$master getName]
        }
    }
}
puts "INFO views: netlist leaves out [lsort $removed]"
write_verilog -remove_cells $removed $views/cpr_top.v

# ==============================================================
# Parasitics
# ==============================================================

# The rule file holds a single model (DensityModel 0), the nominal one.
# The maximum and minimum RC corners are scaled from this SPEF in
# views.mk, as sign-off forms them.
define_process_corner -ext_model_index 0 nom
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $views/cpr_top_rcnom.spef
