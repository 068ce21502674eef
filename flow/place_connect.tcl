# ==============================================================
# place_connect.tcl  Supply pins of cells added in placement
# ==============================================================

# Port and repair buffers arrive after the grid, so their supply pins are
# joined here from the rules that pdn.tcl stored.
global_connect
