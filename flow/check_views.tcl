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

# The layout is a GDSII stream (its HEADER record first) that names the
# top cell.
set path $views/cpr_top.gds
if {[file isfile $path]} {
    set file [open $path rb]
    set stream [read $file]
    close $file
    binary scan $stream SuSu record_length record_type
    set top [string first cpr_top $stream]
    verdict gds_stream [expr {[info exists record_type] && $record_length == 6 && $record_type == 0x0002 && $top >= 0}] \
        [expr {$top >= 0 ? "GDSII header and cell cpr_top" : "no GDSII header or no cell cpr_top"}]
    unset stream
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

    # Outline against the locked die goals
    set microns [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    set width  [expr {[$master getWidth] / $microns}]
    set height [expr {[$master getHeight] / $microns}]
    set file [open signoff/cpr_top.limits.toml]
    set limits [read $file]
    close $file
    set outline_ok 1
    foreach {figure size} [list die_width_um $width die_height_um $height] {
        if {![regexp "figure = \"$figure\"\\s+min\\s+= (\\S+)\\s+max\\s+= (\\S+)" $limits -> low high]
            || $size < $low || $size > $high} {
            set outline_ok 0
        }
    }
    verdict lef_size $outline_ok [format "%.2f x %.2f um against the locked die goals" $width $height]

    # The whole outline obstructed on every layer up to the supply layer
    set uncovered {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $supply_layer] getRoutingLevel]} {
            continue
        }
        set whole 0
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq $layer && [$box xMin] <= 0 && [$box yMin] <= 0
                && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
                set whole 1
            }
        }
        if {!$whole} {
            lappend uncovered [$layer getName]
        }
    }
    verdict lef_obstructions [expr {![llength $uncovered]}] "layers not obstructed over the outline: {$uncovered}"

    # Every signal pin on the outline
    set inside {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$mterm getBBox]
        if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < [$master getWidth] && [$box yMax] < [$master getHeight]} {
            lappend inside [$mterm getName]
        }
    }
    verdict lef_pin_edges [expr {![llength $inside]}] "signal pins off the outline: {$inside}"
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
    # A case analysis on any other port would take it out of every
    # comparison below, in the netlist and in the model alike.
    set cases [regexp -all {(?n)^\s*set_case_analysis } $text]
    set expected [expr {$mode eq "shift" ? 1 : 0}]
    set named [regexp -line "^# cpr_top_$mode.sdc .* $mode mode\$" $text]
    verdict "sdc_mode $mode" \
        [expr {$named && $cases == 2 && [dict size $held] == 2 && [lsort -unique [dict values $held]] eq $expected}] \
        "mode named [expr {$named ? "in the header" : "nowhere"}], case analysis {$held}, $cases case analysis commands"
    puts "INFO sdc_periods $mode: [regexp -all -inline {create_clock -name \S+ -period \S+} $text]"

    # Clock periods of the mode against the locked limits
    set limit_file [open signoff/cpr_top.limits.toml]
    set limit_text [read $limit_file]
    close $limit_file
    set wanted {}
    foreach {-> clock clock_modes period} [regexp -all -inline \
            {\[\[timing\.clock\]\]\s*name\s*=\s*\["(\w+)"\]\s*modes\s*=\s*\[([^\]]*)\]\s*period_ns\s*=\s*([0-9.]+)} $limit_text] {
        if {"\"$mode\"" in [split [string map {, " "} $clock_modes]]} {
            dict set wanted $clock $period
        }
    }
    set found {}
    foreach {-> clock period} [regexp -all -inline {create_clock -name (\S+) -period (\S+)} $text] {
        dict set found $clock $period
    }
    set wrong {}
    dict for {clock period} $wanted {
        if {![dict exists $found $clock] || abs([dict get $found $clock] - $period) > 1e-6} {
            lappend wrong "$clock [expr {[dict exists $found $clock] ? [dict get $found $clock] : "none"}] against $period ns"
        }
    }
    verdict "sdc_periods $mode" [expr {[dict size $wanted] > 0 && ![llength $wrong]}] \
        "[dict size $wanted] clocks of the locked limits; differ: {$wrong}"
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
set model_texts {}
set model_capacitances {}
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
    dict set model_texts $model $text
    set leakage [regexp -inline {\n    cell_leakage_power : ([0-9.eE+-]+);} $text]
    verdict "liberty_leakage $model" [expr {[llength $leakage] == 2 && [lindex $leakage 1] > 0}] \
        [expr {[llength $leakage] == 2 ? "[lindex $leakage 1] pW" : "no cell_leakage_power"}]
    # Load points of each output's tables, which the comparison with the
    # netlist takes in turn. They cover every index only while the inputs
    # hold scalar constraints.
    set indexed_inputs {}
    set output_points {}
    set direction ""
    set pin_name ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name]} {
            set direction ""
        } elseif {[regexp {^\s*bus\(} $line]} {
            set pin_name ""
            set direction ""
        } elseif {$pin_name eq ""} {
        } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
        } elseif {$direction eq "input" && [regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> pin_capacitance]} {
            dict set model_capacitances $model $pin_name $pin_capacitance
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
# Early against late model
# ==============================================================

# Pin groups of a model's text: {name {direction lines}}
proc pin_groups {text} {
    set groups {}
    set name ""
    foreach line [split $text \n] {
        if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
            set lines {}
            set direction ""
        }
        if {$name eq ""} {
            continue
        }
        regexp {^\s*direction : (\w+);} $line -> direction
        lappend lines $line
        if {$line eq "    \}"} {
            dict set groups $name [list $direction $lines]
            set name ""
        }
    }
    return $groups
}

# Delay tables of an output's pin group: {kind values}
proc cell_values {lines} {
    set tables {}
    set kind ""
    foreach line $lines {
        if {[regexp {^\s*(\w+)\(\w+\) \{$} $line -> kind]} {
            continue
        }
        if {$kind in {cell_rise cell_fall} && [regexp {values\("([^"]+)"\)} $line -> values]} {
            dict lappend tables $kind {*}[split $values ,]
            set kind ""
        }
    }
    return $tables
}

# The two kinds share every input and clock pin and the leakage, which
# the chip reads from either, their outputs have the same arcs, and no
# early arrival is after the late one.
foreach mode $modes {
    foreach corner $corners {
        if {![dict exists $model_texts "$mode $corner early"] || ![dict exists $model_texts "$mode $corner late"]} {
            continue
        }
        set early_text [dict get $model_texts "$mode $corner early"]
        set late_text  [dict get $model_texts "$mode $corner late"]
        set early [pin_groups $early_text]
        set late  [pin_groups $late_text]
        set differ {}
        set inverted {}
        foreach name [lsort -unique [concat [dict keys $early] [dict keys $late]]] {
            if {![dict exists $early $name] || ![dict exists $late $name]} {
                lappend differ $name
                continue
            }
            lassign [dict get $early $name] direction early_lines
            lassign [dict get $late $name] -> late_lines
            if {$direction ne "output"} {
                if {$early_lines ne $late_lines} {
                    lappend differ $name
                }
                continue
            }
            # Outputs differ in their table values alone. With an arc in
            # one model only, the chip would take that model's arc for both.
            if {[regsub -all {values\("[^"]+"\)} $early_lines {values()}] ne [regsub -all {values\("[^"]+"\)} $late_lines {values()}]} {
                lappend differ $name
            }
            set early_values [cell_values $early_lines]
            set late_values  [cell_values $late_lines]
            foreach kind {cell_rise cell_fall} {
                if {![dict exists $early_values $kind] && ![dict exists $late_values $kind]} {
                    continue
                }
                if {![dict exists $early_values $kind] || ![dict exists $late_values $kind]} {
                    lappend inverted "$name $kind in one model only"
                    continue
                }
                foreach early_value [dict get $early_values $kind] late_value [dict get $late_values $kind] {
                    if {![string is double -strict $early_value] || ![string is double -strict $late_value]
                        || $early_value > $late_value} {
                        lappend inverted "$name $kind"
                    }
                }
            }
        }
        verdict "liberty_kinds $mode $corner" [expr {![llength $differ]}] \
            "pins whose arcs differ between the early and the late model: {[lsort -unique $differ]}"
        verdict "liberty_order $mode $corner" [expr {![llength $inverted]}] \
            "early clock-to-output after the late one: {[lsort -unique $inverted]}"
        set units {}
        set values {}
        foreach text [list $early_text $late_text] {
            lappend units [lindex [regexp -inline {\n\s*leakage_power_unit\s*:\s*(\S+);} $text] 1]
            lappend values [lindex [regexp -inline {\n    cell_leakage_power : ([0-9.eE+-]+);} $text] 1]
        }
        verdict "liberty_leakage_unit $mode $corner" \
            [expr {$units eq {1pW 1pW} && [lindex $values 0] ne "" && [lindex $values 0] eq [lindex $values 1]}] \
            "units {$units}, leakage {$values}"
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
    set numbers {}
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
            dict incr numbers $name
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
    # Every port of the direction that is compared has a figure, except
    # for the hold of an input, which some inputs lack by design.
    if {$figures ni {{hold_rise hold_fall}} || $direction eq "output"} {
        foreach key [dict keys $netlist] {
            set name [lindex $key 0]
            if {$name ni $::clock_ports && $name ni $skip && [lindex [dict get $netlist $key] 0] eq $direction
                && ![dict exists $numbers $name]} {
                lappend beyond "$name has no figure compared"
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
set capacitance_tolerance [expr {$::env(VIEWS_CAPACITANCE_TOLERANCE_FF) * 1e-3}]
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

        # Input capacitance of each model against the port net's
        set path $::env(VIEWS_FIGURES)/netlist_${mode}_${corner}_capacitance.tsv
        set net_capacitance {}
        if {[file isfile $path]} {
            set file [open $path]
            gets $file
            while {[gets $file line] >= 0} {
                dict set net_capacitance {*}[split $line \t]
            }
            close $file
        }
        foreach kind $kinds {
            set pins [expr {[dict exists $model_capacitances "$mode $corner $kind"] ? [dict get $model_capacitances "$mode $corner $kind"] : {}}]
            set off {}
            set worst 0
            dict for {name capacitance} $net_capacitance {
                if {![dict exists $pins $name]} {
                    lappend off "$name missing"
                    continue
                }
                set difference [expr {abs([dict get $pins $name] - $capacitance)}]
                set worst [expr {max($worst, $difference)}]
                if {$difference > $capacitance_tolerance} {
                    lappend off "$name model [dict get $pins $name] net $capacitance pF"
                }
            }
            verdict "liberty_capacitance $mode $corner $kind" [expr {[dict size $net_capacitance] > 0 && ![llength $off]}] \
                [format "%d inputs, worst difference %.2f fF, limit %.1f fF%s" [dict size $net_capacitance] \
                    [expr {$worst * 1e3}] [expr {$capacitance_tolerance * 1e3}] \
                    [expr {[llength $off] ? ", beyond: [join [lrange $off 0 9] {; }]" : ""}]]
        }

        # Clock tree arcs of each model against the netlist's clock latency
        set path $::env(VIEWS_FIGURES)/netlist_${mode}_${corner}_latency.tsv
        set net_latency {}
        if {[file isfile $path]} {
            set file [open $path]
            gets $file
            while {[gets $file line] >= 0} {
                lassign [split $line \t] clock edge low high
                dict set net_latency "$clock $edge min" $low
                dict set net_latency "$clock $edge max" $high
            }
            close $file
        }
        foreach kind $kinds {
            set text [expr {[dict exists $model_texts "$mode $corner $kind"] ? [dict get $model_texts "$mode $corner $kind"] : ""}]
            set groups [pin_groups $text]
            set arcs {}
            foreach clock $clock_ports {
                if {![dict exists $groups $clock]} {
                    continue
                }
                set type ""
                set table ""
                foreach line [lindex [dict get $groups $clock] 1] {
                    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> type]} {
                    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
                    } elseif {$type ne "" && $table ne "" && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
                        dict set arcs "$clock $table $type" $value
                        set table ""
                    }
                }
            }
            set off {}
            dict for {key value} $net_latency {
                if {![dict exists $arcs $key]} {
                    lappend off "$key missing"
                } elseif {abs([dict get $arcs $key] - $value) > $tolerance} {
                    lappend off "$key model [dict get $arcs $key] netlist $value ns"
                }
            }
            verdict "liberty_clock_tree $mode $corner $kind" [expr {[dict size $net_latency] > 0 && ![llength $off]}] \
                "[dict size $net_latency] latencies against the netlist; beyond: {$off}"
        }

        # Leakage of each model against the netlist's at the corner
        set path $::env(VIEWS_FIGURES)/netlist_${mode}_${corner}_leakage.txt
        set net_leakage ""
        if {[file isfile $path]} {
            set file [open $path]
            set net_leakage [string trim [read $file]]
            close $file
        }
        foreach kind $kinds {
            set text [expr {[dict exists $model_texts "$mode $corner $kind"] ? [dict get $model_texts "$mode $corner $kind"] : ""}]
            set value [lindex [regexp -inline {\n    cell_leakage_power : ([0-9.eE+-]+);} $text] 1]
            set ok [expr {[string is double -strict $net_leakage] && $net_leakage > 0 && [string is double -strict $value]
                && abs($value * 1e-12 - $net_leakage) <= 1e-3 * $net_leakage}]
            verdict "liberty_leakage_value $mode $corner $kind" $ok \
                "model [expr {$value eq "" ? "none" : "$value pW"}], netlist [expr {$net_leakage eq "" ? "none" : "$net_leakage W"}], limit 0.1%"
        }

        # Parasitics: only the clock tree's dummy loads drive no extracted net
        set path $::env(VIEWS_FIGURES)/netlist_${mode}_${corner}_annotation.txt
        set unannotated {}
        set partial -1
        set counted -1
        set unread {}
        if {[file isfile $path]} {
            set file [open $path]
            foreach line [split [read $file] \n] {
                if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> counted]} {
                } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
                } elseif {[regexp {^ (\S+)$} $line -> driver]} {
                    if {![regexp {^clkload\d+/[XY]$} $driver]} {
                        lappend unannotated $driver
                    }
                } elseif {[string trim $line] ne ""} {
                    lappend unread $line
                }
            }
            close $file
        }
        verdict "spef_annotation $mode $corner" \
            [expr {$counted >= 0 && $partial == 0 && ![llength $unannotated] && ![llength $unread]}] \
            "[expr {$counted < 0 ? "no annotation report" : "$counted unannotated drivers"}], [llength $unannotated] of them not a dummy load\
             {[lrange $unannotated 0 9]}, $partial partially unannotated, unread lines {[lrange $unread 0 2]}"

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
