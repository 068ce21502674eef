# ==============================================================
# check_views.tcl  Completeness and agreement of the hand-off views
# ==============================================================

set views   $::env(VIEWS_DIR)
set corners $::env(VIEWS_CORNERS)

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

# Runs a read and turns an error into a failed item.
proc loaded {name script} {
    if {[catch {uplevel #0 $script} message]} {
        verdict $name 0 "read failed: [lindex [split $message \n] 0]"
        return 0
    }
    return 1
}

# ==============================================================
# Presence
# ==============================================================

set modes $::env(VIEWS_MODES)

set files [list cpr_top.gds cpr_top.lef cpr_top.v]
foreach corner $corners {
    lappend files cpr_top_$corner.lib cpr_top_rc$::env(VIEWS_RC_$corner).spef
}
foreach mode $modes {
    lappend files cpr_top_$mode.sdc
}
foreach name $files {
    set path $views/$name
    set size [expr {[file isfile $path] ? [file size $path] : -1}]
    verdict "view $name" [expr {$size > 0}] \
        [expr {$size < 0 ? "missing" : "$size bytes"}]
}

# ==============================================================
# Netlist
# ==============================================================

foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
if {![loaded netlist {read_verilog $views/cpr_top.v; link_design cpr_top}]} {
    puts "check_views: $passed passed, $failed failed"
    exit 1
}
set block [ord::get_db_block]

set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [$bterm getIoType]
}

set physical {}
foreach inst [$block getInsts] {
    set cell_master [$inst getMaster]
    if {[$cell_master isFiller] || [$cell_master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict incr physical [$cell_master getName]
    }
}
verdict netlist_cells [expr {[dict size $physical] == 0}] \
    [expr {[dict size $physical] ? "fill, decap or tap cells: $physical" : "no fill, decap or tap cells"}]

# ==============================================================
# Abstract
# ==============================================================

set signal_top [[[ord::get_db] getTech] findLayer $::env(VIEWS_SIGNAL_TOP_LAYER)]
set supply_layer $::env(VIEWS_SUPPLY_LAYER)

set master NULL
if {[loaded lef {read_lef -library $views/cpr_top.lef}]} {
    set master [[ord::get_db] findMaster cpr_top]
    verdict lef_macro [expr {$master ne "NULL" && [$master getType] eq "BLOCK"}] \
        [expr {$master eq "NULL" ? "no macro cpr_top" : "class [$master getType]"}]
}

if {$master ne "NULL"} {
    set pins {}
    set supplies {}
    set high_pins {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL"} {
                    lappend layers [$layer getName]
                    if {[$mterm getSigType] ni {POWER GROUND}
                        && [$layer getRoutingLevel] > [$signal_top getRoutingLevel]} {
                        lappend high_pins $name
                    }
                }
            }
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies $name [list [$mterm getSigType] [lsort -unique $layers]]
        } else {
            dict set pins $name [$mterm getIoType]
        }
    }

    set missing [lmap name [dict keys $ports] {expr {[dict exists $pins $name] ? [continue] : $name}}]
    set extra   [lmap name [dict keys $pins] {expr {[dict exists $ports $name] ? [continue] : $name}}]
    set turned  [lmap name [dict keys $ports] {
        expr {[dict exists $pins $name] && [dict get $pins $name] ne [dict get $ports $name] ? $name : [continue]}
    }]
    verdict lef_pins [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] \
        "[dict size $pins] signal pins against [dict size $ports] ports;\
         missing {$missing}, extra {$extra}, direction differs {$turned}"
    verdict lef_pin_layers [expr {![llength $high_pins]}] \
        "signal pins above $::env(VIEWS_SIGNAL_TOP_LAYER): {[lsort -unique $high_pins]}"

    # Antenna figures, read from the text since odb gives them to Tcl only
    # through output arguments
    set file [open $views/cpr_top.lef]
    set pin ""
    set figures {}
    foreach line [split [read $file] \n] {
        if {[regexp {^  PIN (\S+)$} $line -> pin]} {
            continue
        }
        if {$pin ne "" && [regexp {^    (ANTENNAGATEAREA|ANTENNADIFFAREA) ([0-9.]+) ;$} $line -> kind value]
            && $value > 0} {
            dict lappend figures $pin $kind
        }
        if {[regexp {^  END } $line]} {
            set pin ""
        }
    }
    close $file
    set bare {}
    dict for {name direction} $pins {
        set kind [expr {$direction eq "OUTPUT" ? "ANTENNADIFFAREA" : "ANTENNAGATEAREA"}]
        if {![dict exists $figures $name] || $kind ni [dict get $figures $name]} {
            lappend bare $name
        }
    }
    verdict lef_antenna [expr {![llength $bare]}] \
        "signal pins without their gate or diffusion area: {[lsort $bare]}"

    foreach {name use} {VDD POWER VSS GROUND} {
        set found [expr {[dict exists $supplies $name] ? [dict get $supplies $name] : {}}]
        verdict "lef_supply $name" \
            [expr {[lindex $found 0] eq $use && [lindex $found 1] eq $supply_layer}] \
            [expr {[llength $found] ? "use [lindex $found 0], layers [lindex $found 1]" : "no pin"}]
    }

    set blocked {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        dict incr blocked [expr {$layer eq "NULL" ? "cut" : [$layer getName]}]
    }
    puts "INFO lef_obstructions: $blocked"
}

# ==============================================================
# Constraints
# ==============================================================

# Each mode file names its mode and holds the test controls at the
# mode's value: 0 in func, 1 in shift.
foreach mode $modes {
    set path $views/cpr_top_$mode.sdc
    if {![file isfile $path]} {
        continue
    }
    set file [open $path]
    set text [read $file]
    close $file
    set held {}
    foreach {-> value port} [regexp -all -inline {set_case_analysis (\S+) \[get_ports \{(test_mode|scan_enable)\}\]} $text] {
        dict set held $port $value
    }
    set expected [expr {$mode eq "shift" ? 1 : 0}]
    set named [regexp -line "^# cpr_top_$mode.sdc .* $mode mode\$" $text]
    verdict "sdc_mode $mode" \
        [expr {$named && [dict size $held] == 2 && [lsort -unique [dict values $held]] eq $expected}] \
        "mode named [expr {$named ? "in the header" : "nowhere"}], case analysis {$held}"
    puts "INFO sdc_periods $mode: [regexp -all -inline {create_clock -name \S+ -period \S+} $text]"
}

set clock_ports {}
if {[loaded sdc {read_sdc $views/cpr_top_func.sdc}]} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_property $source name]
        }
    }
    verdict sdc_clocks [expr {[llength $clock_ports] > 0}] "clock ports {$clock_ports}"
}

# Ports held constant in functional mode (case analysis or a tie cell)
# carry no arc.
set constant {}
foreach name [dict keys $ports] {
    set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]]
    if {$value in {0 1}} {
        lappend constant $name
    }
}
puts "INFO constant ports: $constant"

# ==============================================================
# Timing models
# ==============================================================

foreach corner $corners {
    set library cpr_top_$corner
    if {![loaded "liberty $corner" {read_liberty $views/cpr_top_$corner.lib}]} {
        continue
    }
    set cell [get_lib_cells -quiet $library/cpr_top]
    verdict "liberty_cell $corner" [expr {[llength $cell] == 1}] "cell $library/cpr_top"
    if {[llength $cell] != 1} {
        continue
    }

    set lib_pins {}
    set lib_clocks {}
    foreach port [get_lib_pins $library/cpr_top/*] {
        if {[$port is_bus]} {
            continue
        }
        lappend lib_pins [get_property $port name]
        if {[get_property $port is_clock]} {
            lappend lib_clocks [get_property $port name]
        }
    }
    set missing [lmap name [dict keys $ports] {expr {$name in $lib_pins ? [continue] : $name}}]
    set extra   [lmap name $lib_pins {expr {[dict exists $ports $name] ? [continue] : $name}}]
    verdict "liberty_pins $corner" [expr {![llength $missing] && ![llength $extra]}] \
        "[llength $lib_pins] pins; missing {$missing}, extra {$extra}"

    foreach name $clock_ports {
        verdict "liberty_clock $corner $name" [expr {$name in $lib_clocks}] \
            [expr {$name in $lib_clocks ? "clock pin" : "not a clock pin"}]
    }

    set checked {}
    set launched {}
    foreach arcs [$cell timing_arc_sets] {
        set from [$arcs from]
        if {$from eq "NULL" || [$from name] ni $lib_clocks} {
            continue
        }
        set to   [[$arcs to] name]
        set role [$arcs role]
        if {$role in {setup recovery}} {
            lappend checked $to
        } elseif {$role eq "Reg Clk to Q"} {
            lappend launched $to
        }
    }
    foreach name [dict keys $ports] {
        if {$name in $clock_ports || $name in $constant} {
            continue
        }
        if {[dict get $ports $name] eq "INPUT"} {
            verdict "liberty_arcs $corner $name" [expr {$name in $checked}] \
                [expr {$name in $checked ? "setup or recovery arc" : "no setup or recovery arc"}]
        } else {
            verdict "liberty_arcs $corner $name" [expr {$name in $launched}] \
                [expr {$name in $launched ? "clock-to-output arc" : "no clock-to-output arc"}]
        }
    }
}

# ==============================================================
# Model against netlist
# ==============================================================

# Reads a port table of view_figures.tcl: {port {direction figures}}.
proc figure_table {path} {
    set table {}
    set file [open $path]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        dict set table [lindex $fields 0] [lrange $fields 1 end]
    }
    close $file
    return $table
}

# Compares figures of the ports of one direction (or any) in two tables:
# {worst where beyond count}. Clock and constant ports are skipped.
proc compare {netlist model direction figures tolerance} {
    set columns {direction setup_rise setup_fall hold_rise hold_fall slew_rise slew_fall}
    set worst 0
    set where -
    set beyond {}
    set count 0
    dict for {name row} $netlist {
        if {$name in $::clock_ports || $name in $::constant} {
            continue
        }
        if {$direction ne "any" && [lindex $row 0] ne $direction} {
            continue
        }
        set model_row [expr {[dict exists $model $name] ? [dict get $model $name] : {}}]
        foreach figure $figures {
            set column [lsearch -exact $columns $figure]
            set netlist_value [lindex $row $column]
            set model_value [lindex $model_row $column]
            if {$netlist_value eq "none" && $model_value eq "none"} {
                continue
            }
            if {![string is double -strict $netlist_value] || ![string is double -strict $model_value]} {
                lappend beyond "$name $figure netlist $netlist_value model $model_value"
                continue
            }
            incr count
            set difference [expr {abs($netlist_value - $model_value)}]
            if {$difference > $worst} {
                set worst $difference
                set where "$name $figure netlist $netlist_value model $model_value ns"
            }
            if {$difference > $tolerance} {
                lappend beyond "$name $figure netlist $netlist_value model $model_value"
            }
        }
    }
    return [list $worst $where $beyond $count]
}

proc timing_verdict {name result limit} {
    lassign $result worst where beyond
    verdict $name [expr {![llength $beyond]}] \
        [format "worst difference %.1f ps (%s), limit %s ps%s" [expr {$worst * 1e3}] $where $limit \
            [expr {[llength $beyond] ? ", beyond: [join $beyond {; }]" : ""}]]
}

set tolerance      [expr {$::env(VIEWS_TOLERANCE_PS) * 1e-3}]
set slew_tolerance [expr {$::env(VIEWS_SLEW_TOLERANCE_PS) * 1e-3}]
set second_load    $::env(VIEWS_SECOND_LOAD)
foreach corner $corners {
    set tables {}
    set found 0
    foreach design {netlist model} {
        foreach {load suffix} {specified "" second _second_load} {
            set path $::env(VIEWS_FIGURES)/${design}_$corner$suffix.tsv
            if {[file isfile $path]} {
                dict set tables $design $load [figure_table $path]
                incr found
            } else {
                verdict "timing $corner $design$suffix" 0 "no port figures, see [file rootname $path].log"
            }
        }
    }
    if {$found != 4} {
        continue
    }
    set netlist [dict get $tables netlist specified]
    set model   [dict get $tables model specified]

    # Slacks at the specified loads
    set setup [compare $netlist $model any {setup_rise setup_fall} $tolerance]
    set hold  [compare $netlist $model input {hold_rise hold_fall} $tolerance]
    timing_verdict "timing $corner setup" $setup $::env(VIEWS_TOLERANCE_PS)
    timing_verdict "timing $corner hold" $hold $::env(VIEWS_TOLERANCE_PS)
    lassign [compare $netlist $model output {hold_rise hold_fall} $tolerance] worst where
    puts [format "INFO timing %s output_hold: not compared, the model holds the late clock-to-output only; worst difference %.1f ps (%s)" \
        $corner [expr {$worst * 1e3}] $where]

    # Output slews at both loads and output setup at the second load
    set second_netlist [dict get $tables netlist second]
    set second_model   [dict get $tables model second]
    set slew [compare $netlist $model output {slew_rise slew_fall} $slew_tolerance]
    set second_slew [compare $second_netlist $second_model output {slew_rise slew_fall} $slew_tolerance]
    if {[lindex $second_slew 0] > [lindex $slew 0]} {
        lset slew 0 [lindex $second_slew 0]
        lset slew 1 "[lindex $second_slew 1] at $second_load pF"
    }
    lset slew 2 [concat [lindex $slew 2] [lmap item [lindex $second_slew 2] {string cat $item " at $second_load pF"}]]
    timing_verdict "timing $corner slew" $slew $::env(VIEWS_SLEW_TOLERANCE_PS)
    set second_setup [compare $second_netlist $second_model output {setup_rise setup_fall} $tolerance]
    timing_verdict "timing $corner setup at $second_load pF" $second_setup $::env(VIEWS_TOLERANCE_PS)

    set compared [expr {[lindex $setup 3] + [lindex $hold 3] + [lindex $slew 3] + [lindex $second_slew 3] + [lindex $second_setup 3]}]
    puts "INFO timing $corner: $compared figures compared"
}

puts "check_views: $passed passed, $failed failed"
exit [expr {$failed > 0}]
