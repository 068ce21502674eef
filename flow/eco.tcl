# ==============================================================
# eco.tcl  Design and timing repair on the routed database
# ==============================================================

# Sourced ahead of filler placement in the eco variant, on the routed
# database of the base run, or in a second round (eco2) on the finished
# database of the first. Sign-off's slow corner takes the maximum RC
# (12% over the flow's nominal extraction) and its fast corner the minimum,
# so paths that the flow left with small margins miss there. The repair
# runs on sign-off's own parasitics of the base run.

# A second round starts from a finished database, whose fillers go first
# so that new and resized cells find room (none in a routed database).
set filler_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr filler_count
    }
}
if {$filler_count > 0} {
    remove_fillers
    puts "eco: $filler_count fillers removed"
}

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

# Capacitance at the maximum RC
# The flow judges capacitance on its own extraction, about 12% under
# sign-off's slow corner, so a small driver can end over its limit there
# (run r08: a sg13g2_buf_1 at 308 fF against 300). Each driver over its
# limit on sign-off's slow parasitics takes the next drive strength of its
# own function. repair_design is not used, because it judges the same
# nets on its own estimate and counts antenna diodes as fanout.
set capacitance_report $::env(REPORTS_DIR)/eco_capacitance.rpt
report_check_types -max_capacitance -violators > $capacitance_report
set resized 0
set unresized 0
set file [open $capacitance_report]
foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} {
        continue
    }
    # The database may store the brackets of a register bit escaped, which
    # the report leaves out, so both spellings are tried.
    set name [string map {\\ ""} $name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name for capacitance violation"
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)([0-9]+)$} $master -> stem strength]} {
        error "eco: no drive strength in $master"
    }
    set larger ""
    foreach step {2 4 8 16} {
        set candidate [[ord::get_db] findMaster $stem[expr {$strength * $step}]]
        if {$candidate ne "NULL"} {
            set larger $candidate
            break
        }
    }
    # A driver at its largest size keeps its violation, which sign-off's
    # capacitance check then reports.
    if {$larger eq ""} {
        puts "eco: no larger cell than $master for $name, left over its limit"
        incr unresized
        continue
    }
    $inst swapMaster $larger
    puts "eco: $name $master -> [$larger getName]"
    incr resized
}
close $file
puts "eco: $resized drivers resized for capacitance, $unresized at their largest size"

# With ECO_CAP_NEAR set (fF), a driver of size 1 whose net comes above it
# takes the next size too. Every size-1 cell of the kit has a limit of
# 300 fF, and rerouting after the repair moved one such net from under
# its limit to 300.6 fF (run d05a).
if {[info exists ::env(ECO_CAP_NEAR)] && $::env(ECO_CAP_NEAR) ne ""} {
    set near_limit [expr {$::env(ECO_CAP_NEAR) * 1e-15}]
    set near_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"
                || ![regexp {^(.*_)1$} [$master getName] -> stem]} {
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output $iterm
            }
        }
        if {$output eq "" || [[$output getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [get_pins [string map {\\ ""} [$inst getName]]/[[$output getMTerm] getName]]
        set load [[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max]
        if {$load <= $near_limit} {
            continue
        }
        set larger [[ord::get_db] findMaster ${stem}2]
        if {$larger eq "NULL"} {
            puts [format "eco: %s %s at %.1f fF has no size 2" [$inst getName] [$master getName] [expr {$load * 1e15}]]
            continue
        }
        $inst swapMaster $larger
        incr near_count
        puts [format "eco: %s %s -> %s at %.1f fF" [$inst getName] [$master getName] [$larger getName] \
            [expr {$load * 1e15}]]
    }
    puts "eco: $near_count drivers of size 1 above $::env(ECO_CAP_NEAR) fF resized"
}

# Repair
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Slew at the corners of sign-off's parasitics
# With ECO_SLEW_ROUNDS set, the driver of every net with a pin over its
# slew limit takes the next drive strength of its own function, or an
# ECO_SLEW_BUFFER beside it where the library has no larger size, for
# that many rounds or until none is over.
if {[info exists ::env(ECO_SLEW_ROUNDS)] && $::env(ECO_SLEW_ROUNDS) ne ""} {
    for {set round 0} {$round < $::env(ECO_SLEW_ROUNDS)} {incr round} {
        set slew_report $::env(REPORTS_DIR)/eco_slew_$round.rpt
        report_check_types -max_slew -violators > $slew_report
        set drivers [dict create]
        set macro_pins {}
        set file [open $slew_report]
        foreach line [split [read $file] "\n"] {
            if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} {
                continue
            }
            set name [string map {\\ ""} $name]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
            }
            if {$inst eq "NULL"} {
                error "eco: no instance $name for slew violation"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[[$inst getMaster] isBlock] && [[$inst findITerm $pin] isInputSignal]} {
                lappend macro_pins $name $pin
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set drivers [[$iterm getInst] getName] [$iterm getInst]
                }
            }
        }
        close $file
        set swapped 0
        set buffered 0
        dict for {name inst} $drivers {
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock] || ![regexp {^(.*_)([0-9]+)$} $master -> stem strength]} {
                continue
            }
            set larger ""
            foreach step {2 4 8 16} {
                set candidate [[ord::get_db] findMaster $stem[expr {$strength * $step}]]
                if {$candidate ne "NULL"} {
                    set larger $candidate
                    break
                }
            }
            if {$larger ne ""} {
                $inst swapMaster $larger
                puts "eco: slew $name $master -> [$larger getName]"
                incr swapped
                continue
            }
            # A cell with no larger size, other than a buffer, gets a
            # buffer beside it in front of all its loads.
            if {[string match sg13g2_buf_* $master] || [info exists ::eco_slew_buffered($name)]} {
                continue
            }
            set ::eco_slew_buffered($name) 1
            set output ""
            set loads {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set output $iterm
                }
            }
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [get_pins [$iterm getName]]
                }
            }
            if {[llength $loads] == 0} {
                continue
            }
            lassign [$output getAvgXY] found x y
            incr buffered
            insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net [get_nets [[$output getNet] getName]] \
                -load_pins $loads -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name eco_slew_${round}_$buffered -net_name eco_slew_net_${round}_$buffered
            puts "eco: slew $name $master buffered"
        }
        # With ECO_SLEW_MACRO_BUFFER set, a macro input over its limit
        # whose driver has no larger size gets a buffer of its own at the
        # pin (run d05a: carrier 1's SRAM address bits at the end of a
        # 1.3 mm net from a sg13g2_buf_16, 0.392 ns at fast against 0.38).
        set pin_buffered 0
        if {[info exists ::env(ECO_SLEW_MACRO_BUFFER)] && $::env(ECO_SLEW_MACRO_BUFFER) ne ""} {
            foreach {name pin} $macro_pins {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
                }
                set iterm [$inst findITerm $pin]
                set net [$iterm getNet]
                if {$net eq "NULL" || [info exists ::eco_macro_buffered([$iterm getName])]} {
                    continue
                }
                set ::eco_macro_buffered([$iterm getName]) 1
                lassign [$iterm getAvgXY] found x y
                incr pin_buffered
                insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net [get_nets [$net getName]] \
                    -load_pins [get_pins [string map {\\ ""} $name]/$pin] \
                    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                    -buffer_name eco_macro_slew_${round}_$pin_buffered -net_name eco_macro_slew_net_${round}_$pin_buffered
                puts "eco: slew $name/$pin buffered at the pin"
            }
        }
        puts "eco: slew round $round, [dict size $drivers] drivers over, $swapped resized, $buffered buffered,\
            $pin_buffered macro pins buffered"
        if {$swapped + $buffered + $pin_buffered == 0} {
            break
        }
    }
}

# Loads of single-size cells on failing paths
# A cell that the library has in one size only (sg13g2_xnor2_1, for
# one) can end a failing path with a long wire after routing (run d04:
# 118 fF and 1.54 ns of slew into u_sincos.table_phase[8] at slow), and
# the setup repair, which only resizes, cannot help it. With
# ECO_SETUP_LOAD set (fF), every such cell whose output has less slack
# than ECO_SETUP_MARGIN at slow and drives more than that load gets an
# ECO_SLEW_BUFFER beside it in front of all its loads.
if {[info exists ::env(ECO_SETUP_LOAD)] && $::env(ECO_SETUP_LOAD) ne ""} {
    set load_limit [expr {$::env(ECO_SETUP_LOAD) * 1e-15}]
    set load_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"
                || ![regexp {^(.*_)([0-9]+)$} [$master getName] -> stem strength]
                || [string match sg13g2_buf_* [$master getName]]
                || [string match sg13g2_*lgcp* [$master getName]]} {
            continue
        }
        set larger 0
        foreach step {2 4 8 16} {
            if {[[ord::get_db] findMaster $stem[expr {$strength * $step}]] ne "NULL"} {
                set larger 1
                break
            }
        }
        if {$larger} {
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output $iterm
            }
        }
        if {$output eq "" || [[$output getNet] getSigType] eq "CLOCK"} {
            continue
        }
        set pin [get_pins [string map {\\ ""} [$inst getName]]/[[$output getMTerm] getName]]
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack == "INF" || $slack >= $::env(ECO_SETUP_MARGIN)} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set load [$net capacitance [sta::cmd_scene] max]
        if {$load <= $load_limit} {
            continue
        }
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [get_pins [$iterm getName]]
            }
        }
        lassign [$output getAvgXY] found x y
        incr load_count
        insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net [get_nets [[$output getNet] getName]] \
            -load_pins $loads -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name eco_load_$load_count -net_name eco_load_net_$load_count
        puts [format "eco: load %s %s slack %.3f ns into %.1f fF buffered" [$inst getName] [$master getName] \
            $slack [expr {$load * 1e15}]]
    }
    puts "eco: $load_count single-size drivers on failing paths buffered"
}

# Enables of cloned gates
# A gate cloned for the other side of a middle macro row (clock_trunk.tcl,
# name ending in _side) shares its enable net with the original, and that
# net detours round the row from a small driver (3.3 ns into 0.34 pF at
# slow in run d04). With ECO_CLONE_ENABLES set, the gate farther from the
# driver gets a buffer of its own beside the driver.
if {[info exists ::env(ECO_CLONE_ENABLES)] && $::env(ECO_CLONE_ENABLES) ne ""} {
    set enable_count 0
    foreach clone [$block getInsts] {
        if {![string match *_side [$clone getName]] || ![string match sg13g2_slgcp* [[$clone getMaster] getName]]} {
            continue
        }
        set original [$block findInst [string range [$clone getName] 0 end-5]]
        if {$original eq "NULL"} {
            error "eco: no original gate for [$clone getName]"
        }
        set net [[$clone findITerm GATE] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "eco: enable of [$clone getName] has no driver"
        }
        lassign [$driver getAvgXY] found dx dy
        set farthest ""
        set distance -1
        foreach gate [list $original $clone] {
            lassign [[$gate findITerm GATE] getAvgXY] found x y
            if {abs($x - $dx) + abs($y - $dy) > $distance} {
                set distance [expr {abs($x - $dx) + abs($y - $dy)}]
                set farthest $gate
            }
        }
        incr enable_count
        insert_buffer -buffer_cell $::env(ECO_CLONE_ENABLES) -net [get_nets [$net getName]] \
            -load_pins [get_pins [[$farthest findITerm GATE] getName]] \
            -location [list [expr {$dx / 1000.0}] [expr {$dy / 1000.0}]] \
            -buffer_name eco_enable_$enable_count -net_name eco_enable_net_$enable_count
    }
    puts "eco: $enable_count enables of cloned gates buffered"
}

# SRAM clock pins
# Centred in their windows on the routed parasitics (sram_clock_trim.tcl),
# ahead of the repair, which then times the new clock arrivals. The
# candidates are judged on placement estimates, so sign-off's parasitics
# are read again afterwards.
source [file join [file dirname [info script]] sram_clock_trim.tcl]
foreach {corner file} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_spef -corner $corner $::env(ECO_PARASITICS)/$file.spef
}

# ECO_SETUP_ARGS can keep the setup repair from buffering, which stopped
# on a routed net (RSZ-0074) in run d04.
set setup_args {}
if {[info exists ::env(ECO_SETUP_ARGS)]} {
    set setup_args $::env(ECO_SETUP_ARGS)
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose {*}$setup_args
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Wires of every net on a new, moved or resized cell,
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
# and every clock net of the SRAM trim
foreach name [dict keys $::trim_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: trimmed clock net $name is gone"
    }
    dict set touched $name $net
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

# Rerouted nets can break the antenna rule again, so repair and route
# until the check is clean, as the flow's own route step does.
proc eco_route {route_args} {
    detailed_route {*}$route_args
    for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
        repair_antennas
        detailed_route {*}$route_args
    }
    if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] > 0} {
        error "eco: antenna violations remain after $round repair rounds"
    }
}
eco_route $route_args

# Macro input antennas
# The diodes are placed in an incremental global route of their own,
# so that the nets that gain a pin get new guides.
source [file join [file dirname [info script]] macro_antenna.tcl]
set antenna_figures [macro_antenna_figures]
for {set round 0} {1} {incr round} {
    set over [macro_antenna_check $antenna_figures]
    if {[llength $over] == 0} {
        break
    }
    if {$round >= $::env(MACRO_ANTENNA_ROUNDS)} {
        error "eco: [llength $over] macro inputs over the antenna rule after $round rounds"
    }
    global_route -start_incremental
    foreach net [macro_antenna_diodes $over] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    eco_route $route_args
}

# PDK deck rounds
# The router's own rules accept some shapes that the PDK's DRC deck flags
# (run r10: a 5 nm Metal2 jog between stacked Via1 and Via2 pads). The
# routing tables of the deck run on the routed block, and the nets at
# its markers are routed again, for at most ECO_DRC_ROUNDS rounds.
source [file join [file dirname [info script]] eco_drc.tcl]
for {set round 0} {1} {incr round} {
    lassign [eco_drc_check $::env(ECO_DRC_DIR)/round_$round] markers nets
    if {[llength $markers] == 0} {
        break
    }
    if {$round >= $::env(ECO_DRC_ROUNDS)} {
        error "eco: [llength $markers] deck markers remain after $round rounds"
    }
    foreach net [dict values $nets] {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: deck round [expr {$round + 1}] reroutes [dict size $nets] nets"
    eco_route $route_args
}

report_worst_slack -min
report_worst_slack -max
