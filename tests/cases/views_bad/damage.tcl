# ==============================================================
# damage.tcl  Hand-off views with planted faults
# ==============================================================

# Usage: tclsh damage.tcl GOOD_VIEWS BAD_VIEWS SLOW_MODEL_ON_NOMINAL_RC TYPICAL_MODEL_AT_DRIVERS
lassign $argv good bad slow_nominal typ_driver
file mkdir $bad

proc read_lines {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    return $lines
}

# First and last line of a pin group, or {} when there is none
proc pin_group {lines name} {
    set first [lsearch -exact $lines "    pin(\"$name\") \{"]
    if {$first < 0} {
        return {}
    }
    return [list $first [lsearch -exact -start $first $lines "    \}"]]
}

proc write_lines {path lines} {
    set file [open $path w]
    puts -nonewline $file [join $lines \n]
    close $file
}

# Undamaged views
file copy -force $good/cpr_top.v        $bad/cpr_top.v
file copy -force $good/cpr_top_func.sdc $bad/cpr_top_func.sdc
foreach rc {max nom} {
    file link -symbolic $bad/cpr_top_rc$rc.spef [file normalize $good/cpr_top_rc$rc.spef]
}

# Minimum RC parasitics missing, so nothing is linked for them

# Empty layout
close [open $bad/cpr_top.gds w]

# Abstract without the out_valid pin
set lines [read_lines $good/cpr_top.lef]
set first [lsearch -exact $lines "  PIN out_valid"]
set last  [lsearch -exact $lines "  END out_valid"]
if {$first < 0 || $last < $first} {
    error "damage.tcl: no pin out_valid in cpr_top.lef"
}
set lines [lreplace $lines $first $last]

# and without the gate area of in_valid
set first [lsearch -exact $lines "  PIN in_valid"]
set gate  [lsearch -regexp -start $first $lines {^    ANTENNAGATEAREA }]
set last  [lsearch -exact -start $first $lines "  END in_valid"]
if {$first < 0 || $gate < 0 || $gate > $last} {
    error "damage.tcl: no gate area on in_valid in cpr_top.lef"
}
write_lines $bad/cpr_top.lef [lreplace $lines $gate $gate]

# Slow model built on the nominal RC corner instead of the maximum one
set lines [read_lines $slow_nominal]
if {$lines eq [read_lines $good/cpr_top_slow.lib]} {
    error "damage.tcl: $slow_nominal equals the slow model"
}
write_lines $bad/cpr_top_slow.lib $lines

# Fast model with clk_reg no longer a clock
set lines [read_lines $good/cpr_top_fast.lib]
set pin [lsearch -regexp $lines {^\s*pin\("clk_reg"\)}]
set flag [lsearch -start $pin -regexp $lines {^\s*clock : true;}]
if {$pin < 0 || $flag < 0 || $flag > $pin + 3} {
    error "damage.tcl: no clock attribute on clk_reg in cpr_top_fast.lib"
}
set lines [lreplace $lines $flag $flag]

# and without the setup arc of in_valid
set pin [lsearch -regexp $lines {^\s*pin\("in_valid"\)}]
set setup [lsearch -start $pin -regexp $lines {timing_type : setup_rising;}]
set next_pin [lsearch -start [expr {$pin + 1}] -regexp $lines {^\s*pin\(}]
if {$pin < 0 || $setup < 0 || ($next_pin >= 0 && $setup > $next_pin)} {
    error "damage.tcl: no setup arc on in_valid in cpr_top_fast.lib"
}
set group [expr {$setup - 2}]
set indent [lindex [regexp -inline {^\s*} [lindex $lines $group]] 0]
set close [lsearch -exact -start $group $lines "$indent\}"]
if {![regexp {^\s*timing\(\) \{$} [lindex $lines $group]] || $close < 0} {
    error "damage.tcl: unexpected layout of the in_valid setup group"
}
write_lines $bad/cpr_top_fast.lib [lreplace $lines $group $close]

# Typical model with the setup and hold of in_valid 25 ps too small,
# just beyond the tolerance of the comparison with the netlist
set lines [read_lines $good/cpr_top_typ.lib]
set pin [lsearch -regexp $lines {^\s*pin\("in_valid"\)}]
if {$pin < 0} {
    error "damage.tcl: no pin in_valid in cpr_top_typ.lib"
}
foreach type {setup_rising hold_rising} {
    set arc [lsearch -start $pin -regexp $lines "timing_type : $type;"]
    set value [lsearch -start $arc -regexp $lines {values\("[-0-9.]+"\)}]
    if {$arc < 0 || $value < 0 || $value > $arc + 3} {
        error "damage.tcl: no $type value on in_valid in cpr_top_typ.lib"
    }
    regexp {values\("([-0-9.]+)"\)} [lindex $lines $value] -> number
    set line [regsub {values\("[-0-9.]+"\)} [lindex $lines $value] \
        [format {values("%.5f")} [expr {$number - 0.025}]]]
    lset lines $value $line
}

# and with the output whose delay at the pin moved most when its tables
# were timed there left at the tables and capacitance of its driver
proc delay_tables {lines first last} {
    set tables {}
    set capacitance 0
    set kind ""
    set points {}
    foreach line [lrange $lines $first $last] {
        regexp {^\s*capacitance : ([-0-9.]+);} $line -> capacitance
        if {[regexp {^\s*(\w+)\(\w+\) \{$} $line -> kind]} {
            set points {}
        }
        if {[regexp {^\s*index_1\("([^"]+)"\);} $line -> index]} {
            set points [split [string map {" " ""} $index] ,]
        }
        if {[regexp {^\s*values\("([^"]+)"\);} $line -> values]
            && $kind in {cell_rise cell_fall} && [llength $points]} {
            dict set tables $kind [list $points [split $values ,]]
        }
    }
    return [list $capacitance $tables]
}

proc lookup {points values load} {
    set last [expr {[llength $points] - 2}]
    for {set segment 0} {$segment < $last && $load > [lindex $points [expr {$segment + 1}]]} {incr segment} {}
    lassign [lrange $points $segment $segment+1] low high
    lassign [lrange $values $segment $segment+1] low_value high_value
    return [expr {$low_value + ($load - $low) / ($high - $low) * ($high_value - $low_value)}]
}

set driver_lines [read_lines $typ_driver]
set largest 0
set moved ""
foreach line $driver_lines {
    if {![regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
        continue
    }
    lassign [delay_tables $lines {*}[pin_group $lines $name]] -> pin_tables
    lassign [delay_tables $driver_lines {*}[pin_group $driver_lines $name]] capacitance driver_tables
    dict for {kind table} $pin_tables {
        lassign $table points values
        lassign [dict get $driver_tables $kind] driver_points driver_values
        foreach point $points value $values {
            set change [expr {abs($value - [lookup $driver_points $driver_values [expr {$capacitance + $point}]])}]
            if {$change > $largest} {
                set largest $change
                set moved $name
            }
        }
    }
}
if {$moved eq ""} {
    error "damage.tcl: the typical model equals its driver tables"
}
lassign [pin_group $lines $moved] first last
lassign [pin_group $driver_lines $moved] driver_first driver_last
set lines [lreplace $lines $first $last {*}[lrange $driver_lines $driver_first $driver_last]]
puts "damage.tcl: $moved of the typical model left at its driver tables"
write_lines $bad/cpr_top_typ.lib $lines

# Shift mode constraints with test_mode left at 0
set text [join [read_lines $good/cpr_top_shift.sdc] \n]
set count [regsub -all {set_case_analysis 1 \[get_ports \{test_mode\}\]} $text \
    {set_case_analysis 0 [get_ports {test_mode}]} text]
if {$count != 1} {
    error "damage.tcl: no case analysis on test_mode in cpr_top_shift.sdc"
}
write_lines $bad/cpr_top_shift.sdc [split $text \n]
