# ==============================================================
# pin_tables.tcl  Output tables of a timing model timed at the pins
# ==============================================================

set views $::env(VIEWS_DIR)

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
        if {[dict exists $measured $key]} {
            continue
        }
        if {![dict exists $clock_of $related]} {
            error "pin_tables.tcl: no clock on $related"
        }
        set command [list report_checks -${edge}_from [dict get $clock_of $related] \
            -${transition}_to [get_ports $port] -path_delay max -unconstrained \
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
            error "pin_tables.tcl: [llength $found] port lines for $key"
        }
        dict set measured $key [lindex $found 0]
    }
}

# ==============================================================
# Model with the pin tables
# ==============================================================

# Value of a driver table at a load, extrapolated from the end segments
proc lookup {index values load} {
    set last [expr {[llength $index] - 2}]
    for {set segment 0} {$segment < $last && $load > [lindex $index [expr {$segment + 1}]]} {incr segment} {}
    lassign [lrange $index $segment $segment+1] low high
    lassign [lrange $values $segment $segment+1] low_value high_value
    return [expr {$low_value + ($load - $low) / ($high - $low) * ($high_value - $low_value)}]
}

# The change of a delay is taken as the chip saw it, with the driver
# table read at the pin capacitance plus the chip's load.
set largest {0 -}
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
        set value [lindex [dict get $measured [list $port $related $edge $transition $point]] $column]
        lappend values [format %.5f $value]
        set change [expr {$value - [lookup $index $driver_values [expr {$pin_capacitance + $point}]]}]
        if {$column == 0 && abs($change) > abs([lindex $largest 0])} {
            set largest [list $change "$port $kind at $point pF"]
        }
    }
    lset lines $number [regsub {values\("[^"]+"\)} [lindex $lines $number] "values(\"[join $values ,]\")"]
}

# The tables count from the chip's load alone, so the output pins carry
# no capacitance of their own. With the port net's capacitance on the pin
# the chip's timing would add it to the load a second time.
dict for {port number} $capacitance_lines {
    if {[dict exists $loads $port]} {
        lset lines $number [regsub {capacitance : [-0-9.]+;} [lindex $lines $number] {capacitance : 0.0000;}]
    }
}

set file [open $::env(VIEWS_MODEL).tmp w]
puts -nonewline $file [join $lines \n]
close $file
file rename -force $::env(VIEWS_MODEL).tmp $::env(VIEWS_MODEL)

puts [format "INFO pin_tables: %d tables of %d outputs timed at the pins in %d rounds, largest delay change at the pin %+.1f ps (%s)" \
    [llength $tables] [dict size $loads] $rounds [expr {[lindex $largest 0] * 1e3}] [lindex $largest 1]]
report_parasitic_annotation
