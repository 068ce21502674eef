# ==============================================================
# pins.tcl  Pin regions by edge around the SRAM columns
# ==============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set halo_pin  $::env(FP_HALO_PIN)
set halo_edge $::env(FP_HALO_EDGE)

# ==============================================================
# Spine and south channel
# ==============================================================

set middle [expr {($core_x0 + $core_x1) / 2}]
set spine_x0 $core_x0
set spine_x1 $core_x1
set west_spans {}
set east_spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set span [list [expr {double([$box yMin]) / $dbu - $halo_pin}] [expr {double([$box yMax]) / $dbu + $halo_pin}]]
    if {$x0 <= $core_x0 + 0.01} {
        set spine_x0 [expr {max($spine_x0, $x1 + $halo_edge)}]
        lappend west_spans $span
    } elseif {$x1 >= $core_x1 - 0.01} {
        set spine_x1 [expr {min($spine_x1, $x0 - $halo_edge)}]
        lappend east_spans $span
    } else {
        set pocket_x1 [expr {$x0 - $halo_edge}]
    }
}

# The lowest stretch of a column's edge that no macro or halo covers
proc lowest_free {spans bottom top} {
    set low $bottom
    foreach span [lsort -real -index 0 $spans] {
        lassign $span span_low span_high
        if {$span_low > $low} {
            return [list $low $span_low]
        }
        set low [expr {max($low, $span_high)}]
    }
    return [list $low $top]
}

lassign [lowest_free $west_spans $core_y0 $core_y1] west_low west_high
lassign [lowest_free $east_spans $core_y0 $core_y1] east_low east_high

# ==============================================================
# Pin groups
# ==============================================================

proc ports_matching {block patterns} {
    set found {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return $found
}

set corner_pins   [ports_matching $block {clk_core rst_core_n}]
set symbol_pins   [ports_matching $block {in_*}]
set demapper_pins [ports_matching $block {out_*}]
set register_pins [ports_matching $block {reg_* clk_reg rst_reg_n}]
set test_pins     [ports_matching $block {scan_* test_*}]

set assigned [concat $corner_pins $symbol_pins $demapper_pins $register_pins $test_pins]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $assigned [$bterm getName]] < 0} {
        error "pins.tcl: port [$bterm getName] has no edge"
    }
}

# Clock and reset at the southwest corner, symbols just above them
set corner_top [expr {$core_y0 + 10.0}]
set symbol_top [expr {min($west_high, $corner_top + 100.0)}]

set_io_pin_constraint -pin_names $corner_pins   -region [format "left:0-%.2f" $corner_top]
set_io_pin_constraint -pin_names $symbol_pins   -region [format "left:%.2f-%.2f" $corner_top $symbol_top]
set_io_pin_constraint -pin_names $demapper_pins -region [format "right:%.2f-%.2f" $east_low $east_high]
set_io_pin_constraint -pin_names $register_pins -region [format "top:%.2f-%.2f" $spine_x0 $spine_x1]
# With the south row shifted east, the south edge is free only in the
# southwest pocket.
if {[info exists pocket_x1]} {
    set_io_pin_constraint -pin_names $test_pins -region [format "bottom:%.2f-%.2f" $core_x0 $pocket_x1]
} else {
    set_io_pin_constraint -pin_names $test_pins -region [format "bottom:%.2f-%.2f" $spine_x0 $spine_x1]
}

puts [format "Pins: spine %.1f-%.1f um, west channel %.1f-%.1f um, east channel %.1f-%.1f um" \
    $spine_x0 $spine_x1 $west_low $west_high $east_low $east_high]
