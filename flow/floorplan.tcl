# ==============================================================
# floorplan.tcl  Core outline from the synthesized area
# ==============================================================

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================
# Area to place
# ==============================================================

# Flip-flops count at the size of their scan twins, because they are swapped
# before placement. Buffers and ties are left out, since remove_buffers and
# repair_tie_fanout redo them.
set cell_area  0.0
set macro_area 0.0
set scan_extra 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[is_buffer_or_tie $master]} {
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
        set scan_extra [expr {$scan_extra + $twin_area - $area}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set placed_area [expr {$cell_area + $scan_extra + $macro_area}]

# ==============================================================
# Outline
# ==============================================================

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set margin_x    [expr {round($::env(FP_MARGIN) / $site_width) * $site_width}]
set margin_y    [expr {round($::env(FP_MARGIN) / $row_height) * $row_height}]

if {[env_var_exists_and_non_empty FP_CORE_AREA]} {
    lassign $::env(FP_CORE_AREA) core_x0 core_y0 core_x1 core_y1
    set outline_source frozen
} else {
    set width  [expr {sqrt($::env(FP_ASPECT) * $placed_area / $::env(FP_UTILIZATION))}]
    set height [expr {$width / $::env(FP_ASPECT)}]
    set core_x0 $margin_x
    set core_y0 $margin_y
    set core_x1 [expr {$core_x0 + round($width / $site_width) * $site_width}]
    set core_y1 [expr {$core_y0 + round($height / $row_height) * $row_height}]
    set outline_source computed
}
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0.0 0.0 $die_x1 $die_y1]
unset -nocomplain ::env(CORE_UTILIZATION)

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set report [open $::env(REPORTS_DIR)/2_outline.txt w]
puts $report [format "logic_area_um2     %12.1f" $cell_area]
puts $report [format "scan_extra_um2     %12.1f" $scan_extra]
puts $report [format "macro_area_um2     %12.1f" $macro_area]
puts $report [format "placed_area_um2    %12.1f" $placed_area]
puts $report [format "core_width_um      %12.3f" [expr {$core_x1 - $core_x0}]]
puts $report [format "core_height_um     %12.3f" [expr {$core_y1 - $core_y0}]]
puts $report [format "utilization_pct    %12.2f" [expr {100.0 * $placed_area / $core_area}]]
puts $report [format "outline            %12s" $outline_source]
close $report
puts "Outline ($outline_source): core $::env(CORE_AREA), die $::env(DIE_AREA)"
