# ==============================================================
# eco.tcl  Design and timing repair on the routed database
# ==============================================================

# Sourced ahead of filler placement in the eco variant, on the routed
# database of the base run. Sign-off's slow corner takes the maximum RC
# (12% over the flow's nominal extraction) and its fast corner the minimum,
# so paths that the flow left with small margins miss there. The repair
# runs on sign-off's own parasitics of the base run.

# Parasitics
foreach {corner file} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_spef -corner $corner $::env(ECO_PARASITICS)/$file.spef
}
report_worst_slack -min
report_worst_slack -max

# Cells before the repair
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set ::eco_location([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
# Capacitance and slew are repaired first, because the maximum RC can put
# a small driver over its limit where the flow's extraction did not (run
# r08: a sg13g2_buf_1 at 308 fF against 300).
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Wires of every net on a new, moved or resized cell
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists ::eco_location($name)]
            && $::eco_location($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets rerouted"

# Route the touched nets
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antennas
# Rerouted nets can break the antenna rule again, so repair and route
# until the check is clean, as the flow's own route step does.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] > 0} {
    error "eco: antenna violations remain after $round repair rounds"
}

report_worst_slack -min
report_worst_slack -max
