# ==============================================================
# damage.tcl  Placed design with floorplan faults planted
# ==============================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Moves an instance so that its box starts at x y, whatever its orientation
proc place_box {inst x y} {
    $inst setLocation $x $y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
}

# Macro 0 mirrored, so its pins face the back-to-back neighbour
set macros [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
set turned [$block findInst [lindex $macros 0]]
set x [[$turned getBBox] xMin]
set y [[$turned getBBox] yMin]
$turned setPlacementStatus PLACED
$turned setOrient [expr {[$turned getOrient] eq "R0" ? "MX" : "R0"}]
place_box $turned $x $y

# Macro 1 in an orientation that the floorplan never uses
set flipped [$block findInst [lindex $macros 1]]
set x [[$flipped getBBox] xMin]
set y [[$flipped getBBox] yMin]
$flipped setPlacementStatus PLACED
$flipped setOrient MY
place_box $flipped $x $y

# Lost halo of the last macro
set last [$block findInst [lindex $macros end]]
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] eq $last} {
        odb::dbBlockage_destroy $blockage
    }
}

# Symbol input moved to the north edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm {in_valid}] getBPins] 0]
set pin_box [lindex [$pin getBoxes] 0]
set layer [$pin_box getTechLayer]
odb::dbBPin_destroy $pin
set moved [odb::dbBPin_create [$block findBTerm {in_valid}]]
odb::dbBox_create $moved $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - $dbu}] \
    [expr {[$die xMax] / 2 + $dbu / 2}] [$die yMax]
$moved setPlacementStatus PLACED

# Chain 3 cut after its first flip-flop
set net [[$block findBTerm {scan_in[3]}] getNet]
set first ""
for {set step 0} {$step < 8 && $first eq ""} {incr step} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set first [$iterm getInst]
        }
    }
    if {$first eq ""} {
        set buffer [[lindex [$net getITerms] 0] getInst]
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}
foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
    }
}

write_db $::env(BAD_ODB)
