# ==============================================================
# views_sdc.tcl  Stand-alone SDC of cpr_top for one mode
# ==============================================================

set views   $::env(VIEWS_DIR)
set mode    $::env(VIEWS_MODE)
set corners $::env(VIEWS_CORNERS)

# The SDC picks its reference register against every corner, so all
# three are loaded, each with its own RC corner.
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(VIEWS_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $views/cpr_top.v
link_design cpr_top
foreach corner $corners {
    read_spef -corner $corner $views/cpr_top_rc$::env(VIEWS_RC_$corner).spef
}

set ::clock_tree_built 1
source flow/$mode.sdc
write_sdc -no_timestamp $views/work/cpr_top_$mode.sdc

foreach clock {clk_core clk_reg} {
    foreach corner $corners {
        puts [format "INFO views: %s %s mean arrival at %s %.3f ns" \
            $mode $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "INFO views: $mode reference register $key"
}
