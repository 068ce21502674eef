# ==============================================================
# damage.tcl  Final layout with planted Metal2 spacing faults
# ==============================================================

read_db $::env(GOOD_ODB)
source flow/eco_drc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
set ground [lindex [lmap net [$block getNets] {
    expr {[$net getSigType] eq "GROUND" ? $net : [continue]}
}] 0]
set plant [odb::dbSWire_create $ground ROUTED]

# Two ground boxes 0.1 um apart in the south margin, at the first place
# from x = 900 um that has no routed Metal2 within 2 um
set routed {}
foreach net [$block getNets] {
    if {[set wire [$net getWire]] eq "NULL"} {
        continue
    }
    foreach shape [eco_drc_shapes $wire] {
        if {[lindex $shape 0] eq "Metal2" && [lindex $shape 2] < 10 * $dbu} {
            lappend routed [lrange $shape 1 end]
        }
    }
}
set y0 [expr {3 * $dbu}]
set x0 ""
for {set x [expr {900 * $dbu}]} {$x < 1800 * $dbu && $x0 eq ""} {incr x [expr {10 * $dbu}]} {
    set x0 $x
    foreach box $routed {
        lassign $box sx0 sy0 sx1 sy1
        if {$sx0 <= $x + 3 * $dbu && $sx1 >= $x - 2 * $dbu
                && $sy0 <= $y0 + 3 * $dbu && $sy1 >= $y0 - 2 * $dbu} {
            set x0 ""
            break
        }
    }
}
if {$x0 eq ""} {
    error "damage: no free place in the south margin"
}
odb::dbSBox_create $plant $metal2 $x0 $y0 [expr {$x0 + $dbu}] [expr {$y0 + 2 * $dbu / 5}] STRIPE
odb::dbSBox_create $plant $metal2 $x0 [expr {$y0 + $dbu / 2}] \
    [expr {$x0 + $dbu}] [expr {$y0 + 9 * $dbu / 10}] STRIPE
puts "damage: lone Metal2 pair at ([expr {$x0 / $dbu}], [expr {$y0 / $dbu}]) um"

# A ground box 0.05 um beside the first long vertical Metal2 segment
# of a signal net, in the order of the database
set victim ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [set wire [$net getWire]] eq "NULL"} {
        continue
    }
    foreach shape [eco_drc_shapes $wire] {
        lassign $shape layer sx0 sy0 sx1 sy1
        if {$layer eq "Metal2" && $sx1 - $sx0 == $dbu / 5 && $sy1 - $sy0 > 10 * $dbu} {
            set victim $net
            break
        }
    }
    if {$victim ne ""} {
        break
    }
}
if {$victim eq ""} {
    error "damage: no signal net with a long Metal2 segment"
}
set y [expr {($sy0 + $sy1) / 2}]
odb::dbSBox_create $plant $metal2 [expr {$sx1 + $dbu / 20}] $y \
    [expr {$sx1 + $dbu / 4}] [expr {$y + $dbu}] STRIPE
puts "damage: Metal2 box 0.05 um beside net [$victim getName]"

write_db $::env(BAD_ODB)
