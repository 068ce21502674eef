# ==============================================================
# damage_window.tcl  One SRAM clock pin behind its registers
# ==============================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd2_1]

# Clock pin of the last SRAM by name
set macros [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
set sram [$block findInst [lindex $macros end]]
set clock_pin [$sram findITerm A_CLK]
set leaf_net [$clock_pin getNet]

# One short delay cell keeps the pin inside the insertion and skew limits
# and moves it past the earliest of its own registers. The new net has
# no wire, so only the cell delay is added.
$clock_pin disconnect
set cell [odb::dbInst_create $block $delay_master clock_window_delay]
$cell setLocation [[$clock_pin getBBox] xMin] [[$clock_pin getBBox] yMin]
$cell setPlacementStatus PLACED
[$cell findITerm A] connect $leaf_net
set net [odb::dbNet_create $block clock_window_net]
[$cell findITerm X] connect $net
$clock_pin connect $net

puts "sg13g2_dlygate4sd2_1 ahead of [$sram getName]/A_CLK"
write_db $::env(BAD_ODB)
