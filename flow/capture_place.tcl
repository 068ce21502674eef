# ==============================================================
# capture_place.tcl  SRAM read capture flops beside their pins
# ==============================================================

# The SRAM clock-to-output leaves about 1.1 ns of the slow-corner period
# for wire and setup, and global placement alone drew capture flops up to
# a millimetre away. Each flip-flop that captures an A_DOUT pin is fixed in
# the two rows just outside the halo, at the x of its pin, before global
# placement, so that the rest of the logic is placed around it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo [expr {round($::env(FP_HALO_PIN) * $dbu)}]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# The flip-flop that a read pin drives, directly or through buffers
proc capture_flop {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set loads [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        if {[llength $loads] != 1} {
            return ""
        }
        set load [[lindex $loads 0] getInst]
        if {[$load findITerm SCD] ne "NULL"} {
            return $load
        }
        set outputs [lmap iterm [$load getITerms] {
            expr {[$iterm isOutputSignal] ? $iterm : [continue]}
        }]
        if {[llength $outputs] != 1} {
            return ""
        }
        set net [[lindex $outputs 0] getNet]
    }
    return ""
}

set fixed 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set macro_box [$macro getBBox]

    # Read pins with their flip-flops, west to east
    set captures {}
    foreach pin [$macro getITerms] {
        if {![string match A_DOUT* [[$pin getMTerm] getName]]} {
            continue
        }
        set flop [capture_flop [$pin getNet]]
        if {$flop eq ""} {
            continue
        }
        set pin_box [$pin getBBox]
        set facing_south [expr {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]}]
        lappend captures [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $flop]
    }
    if {[llength $captures] == 0} {
        continue
    }

    # Two rows outside the halo, filled alternately
    if {$facing_south} {
        set first_row [expr {[$core yMin] + (([$macro_box yMin] - $halo - [$core yMin]) / $row_height - 1) * $row_height}]
        set rows [list $first_row [expr {$first_row - $row_height}]]
    } else {
        set first_row [expr {[$core yMin] + (([$macro_box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
        set rows [list $first_row [expr {$first_row + $row_height}]]
    }
    set row_end [list [$core xMin] [$core xMin]]
    set index 0
    foreach capture [lsort -integer -index 0 $captures] {
        lassign $capture pin_x flop
        set row [expr {$index % 2}]
        set width [[$flop getMaster] getWidth]
        set x [expr {max([lindex $row_end $row], $pin_x - $width / 2)}]
        set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
        set x [expr {min($x, [$core xMax] - $width)}]
        $flop setOrient [dict get $row_orient [lindex $rows $row]]
        $flop setLocation $x [lindex $rows $row]
        $flop setPlacementStatus FIRM
        lset row_end $row [expr {$x + $width}]
        incr index
        incr fixed
    }
}

puts "Capture placement: $fixed read capture flip-flops fixed beside their SRAM pins"
