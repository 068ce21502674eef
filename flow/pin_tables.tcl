# ==============================================================
# pin_tables.tcl  Early and late timing models with output tables
#                 timed at the pins
# ==============================================================

# The model that write_timing_model writes holds the late clock-to-output
# at the output drivers. This session times every output at the pin,
# along the latest path and along the earliest, and writes two models of
# the corner: the late one (setup at the chip) with the latest arrivals
# and slews, the early one (hold at the chip) with the earliest. Both
# keep the setup and hold constraints of the inputs as written, which
# come from the late and the early paths respectively, and both carry
# the block's leakage at the corner.

set views $::env(VIEWS_DIR)
set library $::env(VIEWS_LIBRARY)

# ==============================================================
# Output tables of the written model
# ==============================================================

set file [open $::env(VIEWS_DRIVER_MODEL)]
set lines [split [read $file] \n]
close $file

# Each table is {line port related_pin edge kind index}. Every output
# arc must be a clock-to-output table on the load axis alone, because
# the tables are rebuilt from port arrivals and nothing else.
set tables {}
set capacitance_lines {}
set pin ""
set direction ""
set timing 0
set kind ""
set index {}
set number 0
foreach line $lines {
    if {[regexp {^\s*bus\(} $line]} {
        set pin ""
    } elseif {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
        set direction ""
        set timing 0
    } elseif {$pin eq ""} {
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
    } elseif {$direction ne "output"} {
    } elseif {[regexp {^\s*capacitance : } $line]} {
        dict set capacitance_lines $pin $number
    } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
        set timing 1
        set related ""
        set edge ""
    } elseif {!$timing} {
    } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
        if {$type eq "rising_edge"} {
            set edge rise
        } elseif {$type eq "falling_edge"} {
            set edge fall
        } else {
            error "pin_tables.tcl: output $pin has a $type arc"
        }
    } elseif {[regexp {^\s*(\w+)\(\w+\) \{$} $line -> kind]} {
        if {$kind ni {cell_rise cell_fall rise_transition fall_transition}} {
            error "pin_tables.tcl: output $pin has a $kind table"
        }
        set index {}
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);$} $line -> points]} {
        set index [lmap point [split $points ,] {string trim $point}]
    } elseif {[regexp {^\s*values\("([^"]+)"\);$} $line]} {
        if {$related eq "" || $edge eq "" || $kind eq "" || ![llength $index]} {
            error "pin_tables.tcl: incomplete table at line [expr {$number + 1}] of output $pin"
        }
        lappend tables [list $number $pin $related $edge $kind $index]
        set kind ""
    } elseif {[regexp {^\s*(index_\d|values)\(} $line]} {
        error "pin_tables.tcl: unexpected table line [expr {$number + 1}]: [string trim $line]"
    }
    incr number
}
if {![llength $tables]} {
    error "pin_tables.tcl: no output tables in $::env(VIEWS_DRIVER_MODEL)"
}

# Load points of each output
set loads {}
foreach table $tables {
    lassign $table -> port -> -> -> index
    foreach point $index {
        dict lappend loads $port $point
    }
}
set rounds 0
dict for {port points} $loads {
    set points [lsort -real -unique $points]
    dict set loads $port $points
    set rounds [expr {max($rounds, [llength $points])}]
}

# ==============================================================
# Netlist
# ==============================================================

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_verilog $views/cpr_top.v
link_design cpr_top

# The model holds no OCV derate, so the arrivals are taken without one.
read_sdc $::env(VIEWS_MODEL_SDC)
unset_timing_derate

# Each output is loaded on its own, so no two outputs may share a net.
set nets {}
dict for {port points} $loads {
    set net [[[sta::get_port_pin [get_ports $port]] term] net]
    if {$net eq "NULL"} {
        error "pin_tables.tcl: $port has no net"
    }
    set name [get_full_name $net]
    if {[dict exists $nets $name]} {
        error "pin_tables.tcl: $port shares net $name with [dict get $nets $name]"
    }
    dict set nets $name $port
}

set clock_of {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of [get_property $source name] $clock
    }
}

# ==============================================================
# Arrival and slew at the pins
# ==============================================================

# The SPEF is read again after every change of load, because a load set
# after read_spef is not seen by the reduced port net.
set measured {}
for {set round 0} {$round < $rounds} {incr round} {
    dict for {port points} $loads {
        set_load -pin_load [lindex $points [expr {min($round, [llength $points] - 1)}]] [get_ports $port]
    }
    read_spef $::env(VIEWS_SPEF)

    foreach table $tables {
        lassign $table -> port related edge kind
        set points [dict get $loads $port]
        if {$round >= [llength $points]} {
            continue
        }
        set load [lindex $points $round]
        set transition [expr {[string match *rise* $kind] ? "rise" : "fall"}]
        set key [list $port $related $edge $transition $load]
        if {[dict exists $measured [list max {*}$key]]} {
            continue
        }
        if {![dict exists $clock_of $related]} {
            error "pin_tables.tcl: no clock on $related"
        }
        foreach path {max min} {
            set command [list report_checks -${edge}_from [dict get $clock_of $related] \
                -${transition}_to [get_ports $port] -path_delay $path -unconstrained \
                -fields {slew} -digits 5]
            with_output_to_variable report $command
            set found {}
            foreach report_line [split $report \n] {
                if {[regexp {^\s+(\S+)\s+\S+\s+(\S+) [v^] \S+ \(out\)} $report_line -> slew arrival]
                    && [string is double -strict $slew] && [string is double -strict $arrival]} {
                    lappend found [list $arrival $slew]
                }
            }
            if {[llength $found] != 1} {
                error "pin_tables.tcl: [llength $found] port lines for $path $key"
            }
            dict set measured [list $path {*}$key] [lindex $found 0]
        }
    }
}

# ==============================================================
# Leakage
# ==============================================================

# Leakage of the final netlist at this corner: standard cells (sequential,
# combinational and clock rows of report_power) and the SRAMs (its macro
# row). Leakage does not depend on the activity that report_power assumes.
with_output_to_variable report {report_power -digits 9}
set leakage {}
foreach report_line [split $report \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
            $report_line -> group internal switching leak total]} {
        if {![string is double -strict $leak]} {
            error "pin_tables.tcl: unread leakage in: $report_line"
        }
        dict set leakage $group $leak
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $leakage $group]} {
        error "pin_tables.tcl: no $group row in report_power"
    }
}
set leakage_total [dict get $leakage Total]
set leakage_sram  [dict get $leakage Macro]
set leakage_cells [expr {$leakage_total - $leakage_sram - [dict get $leakage Pad]}]
if {!($leakage_total > 0) || !($leakage_sram > 0) || !($leakage_cells > 0)} {
    error "pin_tables.tcl: leakage total $leakage_total W, SRAMs $leakage_sram W"
}

# ==============================================================
# Models with the pin tables
# ==============================================================

# Value of a driver table at a load, extrapolated from the end segments
proc lookup {index values load} {
    set last [expr {[llength $index] - 2}]
    for {set segment 0} {$segment < $last && $load > [lindex $index [expr {$segment + 1}]]} {incr segment} {}
    lassign [lrange $index $segment $segment+1] low high
    lassign [lrange $values $segment $segment+1] low_value high_value
    return [expr {$low_value + ($load - $low) / ($high - $low) * ($high_value - $low_value)}]
}

# The tables count from the chip's load alone, so the output pins carry
# no capacitance of their own. With the port net's capacitance on the pin
# the chip's timing would add it to the load a second time.
set driver_lines $lines
dict for {port number} $capacitance_lines {
    if {[dict exists $loads $port]} {
        lset driver_lines $number [regsub {capacitance : [-0-9.]+;} [lindex $driver_lines $number] {capacitance : 0.0000;}]
    }
}

# Library name, the cell's area statement (which write_timing_model
# leaves without its semicolon) and the leakage in the library's unit
set library_line [lsearch -regexp $driver_lines {^library \(\S+\) \{$}]
set unit_line    [lsearch -regexp $driver_lines {^\s*leakage_power_unit\s*:\s*1pW;$}]
set cell_line    [lsearch -regexp $driver_lines {^  cell \("cpr_top"\) \{$}]
set area_line    [lsearch -regexp $driver_lines {^\s*area : [0-9.]+\s*;?\s*$}]
if {$library_line < 0 || $unit_line < 0 || $cell_line < 0 || $area_line != $cell_line + 1} {
    error "pin_tables.tcl: unexpected library, leakage unit, cell or area line in $::env(VIEWS_DRIVER_MODEL)"
}
lset driver_lines $area_line [regsub {^(\s*area : [0-9.]+)\s*;?\s*$} [lindex $driver_lines $area_line] {\1;}]
set leakage_line [format {    cell_leakage_power : %.1f;} [expr {$leakage_total * 1e12}]]

set largest {0 -}
foreach {path kind_name} {max late min early} {
    set model_lines $driver_lines
    lset model_lines $library_line "library (${library}_$kind_name) \{"
    foreach table $tables {
        lassign $table number port related edge kind index
        set transition [expr {[string match *rise* $kind] ? "rise" : "fall"}]
        set column [expr {[string match cell_* $kind] ? 0 : 1}]
        set driver_values [split [lindex [regexp -inline {values\("([^"]+)"\)} [lindex $lines $number]] 1] ,]
        set pin_capacitance [lindex [regexp -inline {capacitance : ([-0-9.]+);} \
            [lindex $lines [dict get $capacitance_lines $port]]] 1]
        set values {}
        foreach point $index {
            set point [lindex [dict get $loads $port] [lsearch -exact -real [dict get $loads $port] $point]]
            set value [lindex [dict get $measured [list $path $port $related $edge $transition $point]] $column]
            lappend values [format %.5f $value]
            # The change of a delay is taken as the chip saw it, with the
            # driver table read at the pin capacitance plus the chip's load.
            set change [expr {$value - [lookup $index $driver_values [expr {$pin_capacitance + $point}]]}]
            if {$path eq "max" && $column == 0 && abs($change) > abs([lindex $largest 0])} {
                set largest [list $change "$port $kind at $point pF"]
            }
        }
        lset model_lines $number [regsub {values\("[^"]+"\)} [lindex $model_lines $number] "values(\"[join $values ,]\")"]
    }
    set model_lines [linsert $model_lines [expr {$area_line + 1}] \
        [format {    /* Leakage of cpr_top.v at this corner by report_power: standard cells %.3f uW, SRAMs %.3f uW. */} \
            [expr {$leakage_cells * 1e6}] [expr {$leakage_sram * 1e6}]] \
        $leakage_line]

    set output $::env(VIEWS_MODEL_[string toupper $kind_name])
    set file [open $output.tmp w]
    puts -nonewline $file [join $model_lines \n]
    close $file
    file rename -force $output.tmp $output
}

# Earliest against latest clock-to-output at each table point
set spread {0 -}
dict for {key value} $measured {
    lassign $key path port related edge transition point
    if {$path ne "min"} {
        continue
    }
    set late [lindex [dict get $measured [list max $port $related $edge $transition $point]] 0]
    set difference [expr {$late - [lindex $value 0]}]
    if {$difference > [lindex $spread 0]} {
        set spread [list $difference "$port $transition at $point pF"]
    }
}

puts [format "INFO pin_tables: %d tables of %d outputs timed at the pins in %d rounds, largest delay change at the pin %+.1f ps (%s)" \
    [llength $tables] [dict size $loads] $rounds [expr {[lindex $largest 0] * 1e3}] [lindex $largest 1]]
puts [format "INFO pin_tables: early clock-to-output up to %.1f ps before the late one (%s)" \
    [expr {[lindex $spread 0] * 1e3}] [lindex $spread 1]]
puts [format "INFO pin_tables: leakage %.3f uW (standard cells %.3f uW, SRAMs %.3f uW)" \
    [expr {$leakage_total * 1e6}] [expr {$leakage_cells * 1e6}] [expr {$leakage_sram * 1e6}]]
report_parasitic_annotation
