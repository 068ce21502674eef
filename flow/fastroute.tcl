# ==============================================================
# fastroute.tcl  Global routing layers of cpr_top
# ==============================================================

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.30
