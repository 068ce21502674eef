# ==============================================================
# place_checks.tcl  Constraints, legality and supplies after placement
# ==============================================================

set passed 0
set failed 0
proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
        incr ::passed
    } else {
        puts "FAIL $name: $detail"
        incr ::failed
    }
}

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# ==============================================================
# Constraints
# ==============================================================

# ci_place.sh fails on any warning between these markers, which is how a
# name that matches nothing shows.
puts "SDC_READ_BEGIN"
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "flow/cpr_top.sdc"}]
puts "SDC_READ_END"

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
verdict check_setup [expr {$setup_report eq ""}] \
    [expr {$setup_report eq "" ? "no unconstrained endpoint, unclocked register or loop" : [string range $setup_report 0 400]}]

# ==============================================================
# Placement
# ==============================================================

set legal [expr {![catch {check_placement -verbose} message]}]
verdict legal_placement $legal [expr {$legal ? "check_placement clean" : $message}]

# SRAMs stand in R0 or MX only, so that their Metal4 supply pins run
# north-south under the Metal5 straps.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set misplaced {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid || ![$inst isPlaced]
        || [$inst getOrient] ni {R0 MX}
        || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
        || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend misplaced "[$inst getName] [$inst getOrient]"
    }
}
verdict macros [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] SRAMs unplaced, outside the core, off the grid or not in R0 or MX [lrange $misplaced 0 2]"

# ==============================================================
# Supplies
# ==============================================================

set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {[llength $floating] == 0}] \
    "[llength $floating] supply pins on no net [lrange $floating 0 4]"

foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net} message]}]
    verdict "grid $net" $connected [expr {$connected ? "every instance reaches the grid" : $message}]
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
