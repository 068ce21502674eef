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

set kinds $::env(VIEWS_KINDS)
set files [list cpr_top.gds cpr_top.lef cpr_top.v]
foreach corner $corners {
    lappend files cpr_top_rc$::env(VIEWS_RC_$corner).spef
}
foreach mode $modes {
    lappend files cpr_top_$mode.sdc
    foreach corner $corners {
        foreach kind $kinds {
            lappend files cpr_top_${mode}_${corner}_$kind.lib
        }
    }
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

# Ports held constant in a mode (case analysis or a tie cell) carry no
# arc. The shift file is read after the functional one; its case analysis
# takes the place of the functional one on the same ports.
proc constant_ports {} {
    set constant {}
    foreach name [dict keys $::ports] {
        set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]]
        if {$value in {0 1}} {
            lappend constant $name
        }
    }
    return $constant
}
dict set constant func [constant_ports]
puts "INFO constant ports func: [dict get $constant func]"
if {"shift" in $modes} {
    if {[loaded "sdc shift" {read_sdc $views/cpr_top_shift.sdc}]} {
        dict set constant shift [constant_ports]
        puts "INFO constant ports shift: [dict get $constant shift]"
    } else {
        dict set constant shift {}
    }
}

# ==============================================================
# Timing models
# ==============================================================

# Load points of the comparison with the netlist
set loads [lsort -real -unique $::env(VIEWS_LOADS)]
set between_loads $::env(VIEWS_BETWEEN_LOADS)
set pin_points {}
puts "INFO loads of the comparison: {$loads} pF"

foreach mode $modes {
foreach corner $corners {
foreach kind $kinds {
    set model "$mode $corner $kind"
    set library cpr_top_${mode}_${corner}_$kind
    set path $views/$library.lib
    if {![file isfile $path]} {
        continue
    }

    # Text of the model: leakage, and the load points of its output tables
    set file [open $path]
    set text [read $file]
    close $file
    set leakage [regexp -inline {\n    cell_leakage_power : ([0-9.eE+-]+);} $text]
    verdict "liberty_leakage $model" [expr {[llength $leakage] == 2 && [lindex $leakage 1] > 0}] \
        [expr {[llength $leakage] == 2 ? "[lindex $leakage 1] pW" : "no cell_leakage_power"}]
    # Load points of each output's tables, which the comparison with the
    # netlist takes in turn. They cover every index only while the inputs
    # hold scalar constraints.
    set indexed_inputs {}
    set output_points {}
    set direction ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name]} {
            set direction ""
        } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
        } elseif {$direction eq "input" && [regexp {^\s*index_\d\(} $line]} {
            lappend indexed_inputs $pin_name
        } elseif {$direction eq "output" && [regexp {^\s*index_1\("([^"]+)"\);} $line -> index]} {
            foreach point [split $index ,] {
                dict lappend output_points $pin_name [expr {double([string trim $point])}]
            }
        }
    }
    set merged [expr {[dict exists $pin_points "$mode $corner"] ? [dict get $pin_points "$mode $corner"] : {}}]
    dict for {pin_name pin_loads} $output_points {
        if {[dict exists $merged $pin_name]} {
            set pin_loads [concat $pin_loads [dict get $merged $pin_name]]
        }
        dict set merged $pin_name [lsort -real -unique $pin_loads]
    }
    dict set pin_points "$mode $corner" $merged
    verdict "liberty_scalar_inputs $model" [expr {![llength $indexed_inputs]}] \
        "inputs with an indexed table: {[lsort -unique $indexed_inputs]}"

    if {![loaded "liberty $model" [list read_liberty $path]]} {
        continue
    }
    set cell [get_lib_cells -quiet $library/cpr_top]
    verdict "liberty_cell $model" [expr {[llength $cell] == 1}] "cell $library/cpr_top"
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
    verdict "liberty_pins $model" [expr {![llength $missing] && ![llength $extra]}] \
        "[llength $lib_pins] pins; missing {$missing}, extra {$extra}"

    foreach name $clock_ports {
        verdict "liberty_clock $model $name" [expr {$name in $lib_clocks}] \
            [expr {$name in $lib_clocks ? "clock pin" : "not a clock pin"}]
    }

    set checked {}
    set held {}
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
        } elseif {$role in {hold removal}} {
            lappend held $to
        } elseif {$role eq "Reg Clk to Q"} {
            lappend launched $to
        }
    }
    set no_hold {}
    foreach name [dict keys $ports] {
        if {$name in $clock_ports || $name in [dict get $constant $mode]} {
            continue
        }
        if {[dict get $ports $name] eq "INPUT"} {
            verdict "liberty_arcs $model $name" [expr {$name in $checked}] \
                [expr {$name in $checked ? "setup or recovery arc" : "no setup or recovery arc"}]
            if {$name ni $held} {
                lappend no_hold $name
            }
        } else {
            verdict "liberty_arcs $model $name" [expr {$name in $launched}] \
                [expr {$name in $launched ? "clock-to-output arc" : "no clock-to-output arc"}]
        }
    }
    puts "INFO liberty_arcs $model: inputs without a hold or removal arc: {$no_hold}"

}
}
}

# ==============================================================
# Model against netlist
# ==============================================================

# Reads a port table of view_figures.tcl: {{port load} {direction figures}}.
proc figure_table {path} {
    set table {}
    set file [open $path]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        dict set table [list [lindex $fields 0] [lindex $fields 2]] [concat [lindex $fields 1] [lrange $fields 3 end]]
    }
    close $file
    return $table
}

# Compares figures of the ports of one direction in two tables, at every
# load for outputs and at the first for inputs (whose figures the chip's
# load does not move): {worst where beyond count}. Clock ports and the
# mode's constant ports are skipped.
proc compare {netlist model direction figures tolerance skip points} {
    set columns {direction setup_rise setup_fall hold_rise hold_fall slew_max_rise slew_max_fall slew_min_rise slew_min_fall}
    set worst 0
    set where -
    set beyond {}
    set count 0
    set first ""
    foreach key [dict keys $netlist] {
        if {$first eq "" || [lindex $key 1] < $first} {
            set first [lindex $key 1]
        }
    }
    dict for {key row} $netlist {
        lassign $key name load
        if {$name in $::clock_ports || $name in $skip || [lindex $row 0] ne $direction} {
            continue
        }
        if {$direction eq "input" && $load != $first} {
            continue
        }
        # An output is compared at the load points of its own tables and at
        # the loads between them.
        if {$direction eq "output" && [lsearch -exact -real $::between_loads $load] < 0
                && (![dict exists $points $name] || [lsearch -exact -real [dict get $points $name] $load] < 0)} {
            continue
        }
        set model_row [expr {[dict exists $model $key] ? [dict get $model $key] : {}}]
        foreach figure $figures {
            set column [lsearch -exact $columns $figure]
            set netlist_value [lindex $row $column]
            set model_value [lindex $model_row $column]
            set at [expr {$direction eq "output" ? " at $load pF" : ""}]
            if {$netlist_value eq "none" && $model_value eq "none"} {
                continue
            }
            if {![string is double -strict $netlist_value] || ![string is double -strict $model_value]} {
                lappend beyond "$name $figure$at netlist $netlist_value model $model_value"
                continue
            }
            incr count
            set difference [expr {abs($netlist_value - $model_value)}]
            if {$difference > $worst} {
                set worst $difference
                set where "$name $figure$at netlist $netlist_value model $model_value ns"
            }
            if {$difference > $tolerance} {
                lappend beyond "$name $figure$at netlist $netlist_value model $model_value"
            }
        }
    }
    # A model row that the netlist lacks is a port or load it does not have,
    # and every table point of an output must have been timed.
    dict for {key row} $model {
        if {![dict exists $netlist $key]} {
            lappend beyond "[join $key { at }] only in the model"
        }
    }
    if {$direction eq "output"} {
        set timed {}
        foreach key [dict keys $netlist] {
            dict lappend timed [lindex $key 0] [expr {double([lindex $key 1])}]
        }
        dict for {name pin_loads} $points {
            foreach point [lsort -real -unique $pin_loads] {
                if {![dict exists $timed $name] || [lsearch -exact -real [dict get $timed $name] $point] < 0} {
                    lappend beyond "$name not timed at its table point $point pF"
                }
            }
        }
    }
    return [list $worst $where [lsort -unique $beyond] $count]
}

proc timing_verdict {name result limit} {
    lassign $result worst where beyond count
    verdict $name [expr {![llength $beyond] && $count > 0}] \
        [format "%d figures, worst difference %.1f ps (%s), limit %s ps%s" $count [expr {$worst * 1e3}] $where $limit \
            [expr {[llength $beyond] ? ", beyond: [join [lrange $beyond 0 9] {; }][expr {[llength $beyond] > 10 ? " and [expr {[llength $beyond] - 10}] more" : ""}]" : ""}]]
}

set tolerance      [expr {$::env(VIEWS_TOLERANCE_PS) * 1e-3}]
set slew_tolerance [expr {$::env(VIEWS_SLEW_TOLERANCE_PS) * 1e-3}]

# Each kind of figure: name, direction, columns, tolerance in ps
set comparisons [list \
    [list input_setup   input  {setup_rise setup_fall}       $::env(VIEWS_TOLERANCE_PS)] \
    [list input_hold    input  {hold_rise hold_fall}         $::env(VIEWS_TOLERANCE_PS)] \
    [list output_late   output {setup_rise setup_fall}       $::env(VIEWS_TOLERANCE_PS)] \
    [list output_early  output {hold_rise hold_fall}         $::env(VIEWS_TOLERANCE_PS)] \
    [list slew_late     output {slew_max_rise slew_max_fall} $::env(VIEWS_SLEW_TOLERANCE_PS)] \
    [list slew_early    output {slew_min_rise slew_min_fall} $::env(VIEWS_SLEW_TOLERANCE_PS)]]
set worst_of {}
foreach mode $modes {
    foreach corner $corners {
        set tables {}
        foreach design {netlist model} {
            set path $::env(VIEWS_FIGURES)/${design}_${mode}_$corner.tsv
            if {[file isfile $path]} {
                dict set tables $design [figure_table $path]
            } else {
                verdict "timing $mode $corner $design" 0 "no port figures, see [file rootname $path].log"
            }
        }
        if {[dict size $tables] != 2} {
            continue
        }
        set netlist [dict get $tables netlist]
        set model   [dict get $tables model]

        set compared 0
        foreach comparison $comparisons {
            lassign $comparison kind direction columns limit
            set points [expr {[dict exists $pin_points "$mode $corner"] ? [dict get $pin_points "$mode $corner"] : {}}]
            set result [compare $netlist $model $direction $columns [expr {$limit * 1e-3}] [dict get $constant $mode] $points]
            timing_verdict "timing $mode $corner $kind" $result $limit
            incr compared [lindex $result 3]
            if {![dict exists $worst_of $kind] || [lindex $result 0] > [lindex [dict get $worst_of $kind] 0]} {
                dict set worst_of $kind [list [lindex $result 0] "$mode $corner: [lindex $result 1]"]
            }
        }
        puts "INFO timing $mode $corner: $compared figures compared"
    }
}
dict for {kind worst} $worst_of {
    puts [format "INFO worst %s: %.1f ps (%s)" $kind [expr {[lindex $worst 0] * 1e3}] [lindex $worst 1]]
}

# With the block's OCV derate on both designs (the model's arcs derated
# as cell delays), at the specified load: how far a chip that derates the
# model so stands from the block's own derated timing. Reported, not
# judged against the tolerance.
foreach mode $modes {
    foreach corner $corners {
        set tables {}
        foreach design {netlist model} {
            set path $::env(VIEWS_FIGURES)/${design}_${mode}_${corner}_derated.tsv
            if {[file isfile $path]} {
                dict set tables $design [figure_table $path]
            }
        }
        verdict "derate_figures $mode $corner" [expr {[dict size $tables] == 2}] \
            [expr {[dict size $tables] == 2 ? "both designs timed with the block's derate" : "no derated figures"}]
        if {[dict size $tables] != 2} {
            continue
        }
        set parts {}
        foreach comparison [lrange $comparisons 0 3] {
            lassign $comparison kind direction columns
            set points [expr {[dict exists $pin_points "$mode $corner"] ? [dict get $pin_points "$mode $corner"] : {}}]
            lassign [compare [dict get $tables netlist] [dict get $tables model] $direction $columns 1e9 \
                [dict get $constant $mode] $points] worst where
            lappend parts [format "%s %.1f ps (%s)" $kind [expr {$worst * 1e3}] $where]
        }
        puts "INFO derated $mode $corner: [join $parts {; }]"
    }
}

# Reset assertion as the block's constraints bound it, from the netlist
# sessions of the functional mode
foreach corner $corners {
    set path $::env(VIEWS_FIGURES)/netlist_func_${corner}_reset.tsv
    if {![file isfile $path]} {
        verdict "reset_assertion $corner" 0 "no reset figures, see [file rootname $::env(VIEWS_FIGURES)/netlist_func_$corner.tsv].log"
        continue
    }
    set file [open $path]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line \t] port bound delay endpoint
        puts [format "INFO reset_assertion %s %s: %.3f ns from the pin to %s with its setup, so %.3f ns of the %.2f ns bound remain outside" \
            $corner $port $delay $endpoint [expr {$bound - $delay}] $bound]
    }
    close $file
}

puts "check_views: $passed passed, $failed failed"
exit [expr {$failed > 0}]
