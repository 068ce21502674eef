# ==============================================================
# damage.tcl  Hand-off views with planted faults
# ==============================================================

# Usage: tclsh damage.tcl GOOD_VIEWS BAD_VIEWS SLOW_MODEL_ON_NOMINAL_RC TYPICAL_MODEL_AT_DRIVERS
#
# Every model of the good views is copied, and the faults below are
# planted in some of them. Models are named cpr_top_MODE_CORNER_KIND.lib.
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
foreach path [glob $good/cpr_top_*_*_*.lib] {
    file copy -force $path $bad/[file tail $path]
}
file link -symbolic $bad/cpr_top_rcmax.spef [file normalize $good/cpr_top_rcmax.spef]

# Nominal RC parasitics without the nets of the buffers' read data, whose
# drivers are then unannotated
set input [open $good/cpr_top_rcnom.spef]
set output [open $bad/cpr_top_rcnom.spef w]
set names {}
set dropped 0
set skip 0
while {[gets $input line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        dict set names $index $name
    }
    if {[regexp {^\*D_NET \*(\d+) } $line -> index]} {
        set skip [expr {[dict exists $names $index]
            && [string match *u_buffer_port.read_data* [string map {\\ ""} [dict get $names $index]]]}]
        incr dropped $skip
    }
    if {!$skip} {
        puts $output $line
    }
    if {$skip && $line eq "*END"} {
        set skip 0
    }
}
close $input
close $output
if {$dropped == 0} {
    error "damage.tcl: no read data net in cpr_top_rcnom.spef"
}
puts "damage.tcl: $dropped read data nets left out of cpr_top_rcnom.spef"

# Functional constraints with clk_core at 10 ns, a case analysis on
# reg_wdata[0] and no output delay on out_frame_start
set text [join [read_lines $good/cpr_top_func.sdc] \n]
set count [regsub {create_clock -name clk_core -period 8\.5100 } $text {create_clock -name clk_core -period 10.0000 } text]
set removed [regsub -all -line {^set_output_delay .*\[get_ports \{out_frame_start\}\]$} $text {} text]
if {$count != 1 || $removed != 2} {
    error "damage.tcl: unexpected clk_core period or out_frame_start output delays in cpr_top_func.sdc"
}
append text "\nset_case_analysis 0 \[get_ports {reg_wdata\[0\]}\]\n"
write_lines $bad/cpr_top_func.sdc [split $text \n]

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
set lines [lreplace $lines $gate $gate]

# and with the outline 100 um taller than the die
set size [lsearch -regexp $lines {^  SIZE [0-9.]+ BY [0-9.]+ ;$}]
if {$size < 0} {
    error "damage.tcl: no SIZE in cpr_top.lef"
}
regexp {SIZE ([0-9.]+) BY ([0-9.]+)} [lindex $lines $size] -> width height
lset lines $size [format {  SIZE %s BY %.2f ;} $width [expr {$height + 100}]]
write_lines $bad/cpr_top.lef $lines

# Renames the library of a model's text to that of the file it replaces
proc rename_library {lines name} {
    set line [lsearch -regexp $lines {^library \(\S+\) \{$}]
    if {$line < 0} {
        error "damage.tcl: no library line"
    }
    return [lreplace $lines $line $line "library ($name) \{"]
}

# Leakage line of a good model
proc leakage_line {lines} {
    set line [lsearch -regexp $lines {^    cell_leakage_power : }]
    if {$line < 0} {
        error "damage.tcl: no leakage line"
    }
    return [lindex $lines $line]
}

# Late slow model built on the nominal RC corner instead of the maximum
# one, with the good model's library name and leakage
set good_lines [read_lines $good/cpr_top_func_slow_late.lib]
set lines [rename_library [read_lines $slow_nominal] cpr_top_func_slow_late]
if {$lines eq $good_lines} {
    error "damage.tcl: $slow_nominal equals the slow model"
}
set area [lsearch -regexp $lines {^\s*area : }]
set lines [linsert $lines [expr {$area + 1}] [leakage_line $good_lines]]
write_lines $bad/cpr_top_func_slow_late.lib $lines

# Early slow model whose output tables are the late ones
write_lines $bad/cpr_top_func_slow_early.lib [rename_library $good_lines cpr_top_func_slow_early]

# Late fast model with clk_reg no longer a clock
set lines [read_lines $good/cpr_top_func_fast_late.lib]
set pin [lsearch -regexp $lines {^\s*pin\("clk_reg"\)}]
set flag [lsearch -start $pin -regexp $lines {^\s*clock : true;}]
if {$pin < 0 || $flag < 0 || $flag > $pin + 3} {
    error "damage.tcl: no clock attribute on clk_reg in cpr_top_func_fast_late.lib"
}
set lines [lreplace $lines $flag $flag]

# and without the setup arc of in_valid
set pin [lsearch -regexp $lines {^\s*pin\("in_valid"\)}]
set setup [lsearch -start $pin -regexp $lines {timing_type : setup_rising;}]
set next_pin [lsearch -start [expr {$pin + 1}] -regexp $lines {^\s*pin\(}]
if {$pin < 0 || $setup < 0 || ($next_pin >= 0 && $setup > $next_pin)} {
    error "damage.tcl: no setup arc on in_valid in cpr_top_func_fast_late.lib"
}
set group [expr {$setup - 2}]
set indent [lindex [regexp -inline {^\s*} [lindex $lines $group]] 0]
set close [lsearch -exact -start $group $lines "$indent\}"]
if {![regexp {^\s*timing\(\) \{$} [lindex $lines $group]] || $close < 0} {
    error "damage.tcl: unexpected layout of the in_valid setup group"
}
write_lines $bad/cpr_top_func_fast_late.lib [lreplace $lines $group $close]

# Moves the first value of an arc of a pin by an amount in ns:
# lines, pin, timing type, table kind or "" for the first, amount
proc shift_value {lines pin type kind amount} {
    set first [lsearch -regexp $lines "^\\s*pin\\(\"[string map {[ \\[ ] \\]} $pin]\"\\)"]
    if {$first < 0} {
        error "damage.tcl: no pin $pin"
    }
    set arc [lsearch -start $first -regexp $lines "timing_type : $type;"]
    set next_pin [lsearch -start [expr {$first + 1}] -regexp $lines {^\s*pin\(}]
    if {$arc < 0 || ($next_pin >= 0 && $arc > $next_pin)} {
        error "damage.tcl: no $type arc on $pin"
    }
    set table [expr {$kind eq "" ? $arc : [lsearch -start $arc -regexp $lines "^\\s*$kind\\("]}]
    set value [lsearch -start $table -regexp $lines {values\("[^"]+"\)}]
    if {$table < 0 || $value < 0 || $value > $table + 3} {
        error "damage.tcl: no $type $kind values on $pin"
    }
    return [list $lines $value]
}

# Typical models with the setup (late) and hold (early) of in_valid 25 ps
# too small, just beyond the tolerance of the comparison with the netlist
foreach {kind type} {late setup_rising early hold_rising} {
    set lines [read_lines $good/cpr_top_func_typ_$kind.lib]
    lassign [shift_value $lines in_valid $type "" 0] lines value
    regexp {values\("([-0-9.]+)"\)} [lindex $lines $value] -> number
    lset lines $value [regsub {values\("[-0-9.]+"\)} [lindex $lines $value] \
        [format {values("%.5f")} [expr {$number - 0.025}]]]
    set typ_$kind $lines
}
# and with their leakage a thousand times too large in both
foreach kind {early late} {
    set line [lsearch -regexp [set typ_$kind] {^    cell_leakage_power : }]
    if {$line < 0} {
        error "damage.tcl: no leakage in cpr_top_func_typ_$kind.lib"
    }
    regexp {cell_leakage_power : ([0-9.]+);} [lindex [set typ_$kind] $line] -> number
    lset typ_$kind $line [format {    cell_leakage_power : %.1f;} [expr {$number * 1000}]]
}
write_lines $bad/cpr_top_func_typ_early.lib $typ_early
set lines $typ_late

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
puts "damage.tcl: $moved of the typical late model left at its driver tables"
write_lines $bad/cpr_top_func_typ_late.lib $lines

# Late slow shift model with the setup of scan_in[0] 25 ps too small
set lines [read_lines $good/cpr_top_shift_slow_late.lib]
lassign [shift_value $lines {scan_in[0]} setup_rising "" 0] lines value
regexp {values\("([-0-9.]+)"\)} [lindex $lines $value] -> number
lset lines $value [regsub {values\("[-0-9.]+"\)} [lindex $lines $value] \
    [format {values("%.5f")} [expr {$number - 0.025}]]]
write_lines $bad/cpr_top_shift_slow_late.lib $lines

# Early slow shift model with reg_ack falling 5 ps after the late model
# at every load, and in_valid at a hundred times its capacitance
set lines [read_lines $good/cpr_top_shift_slow_early.lib]
set late_lines [read_lines $good/cpr_top_shift_slow_late.lib]
lassign [shift_value $lines reg_ack rising_edge cell_fall 0] lines value
lassign [shift_value $late_lines reg_ack rising_edge cell_fall 0] late_lines late_value
regexp {values\("([^"]+)"\)} [lindex $late_lines $late_value] -> numbers
set numbers [lmap number [split $numbers ,] {format %.5f [expr {$number + 0.005}]}]
lset lines $value [regsub {values\("[^"]+"\)} [lindex $lines $value] "values(\"[join $numbers ,]\")"]
set pin [lsearch -regexp $lines {^\s*pin\("in_valid"\)}]
set capacitance [lsearch -start $pin -regexp $lines {^\s*capacitance : }]
if {$pin < 0 || $capacitance < 0 || $capacitance > $pin + 3} {
    error "damage.tcl: no capacitance on in_valid in cpr_top_shift_slow_early.lib"
}
regexp {capacitance : ([0-9.]+);} [lindex $lines $capacitance] -> number
lset lines $capacitance [regsub {capacitance : [0-9.]+;} [lindex $lines $capacitance] \
    [format {capacitance : %.4f;} [expr {$number * 100}]]]
write_lines $bad/cpr_top_shift_slow_early.lib $lines

# Late typical shift model with the rising clock-to-output of out_valid
# 25 ps too early at the last load point of its table alone, which no
# comparison at the specified load sees
set lines [read_lines $good/cpr_top_shift_typ_late.lib]
lassign [shift_value $lines out_valid rising_edge cell_rise 0] lines value
regexp {values\("([^"]+)"\)} [lindex $lines $value] -> numbers
set numbers [split $numbers ,]
lset numbers end [format %.5f [expr {[lindex $numbers end] - 0.025}]]
lset lines $value [regsub {values\("[^"]+"\)} [lindex $lines $value] "values(\"[join $numbers ,]\")"]
write_lines $bad/cpr_top_shift_typ_late.lib $lines

# Early fast shift model without its leakage
set lines [read_lines $good/cpr_top_shift_fast_early.lib]
set line [lsearch -regexp $lines {^    cell_leakage_power : }]
if {$line < 0} {
    error "damage.tcl: no leakage in cpr_top_shift_fast_early.lib"
}
write_lines $bad/cpr_top_shift_fast_early.lib [lreplace $lines $line $line]

# Late fast shift model whose setup of in_valid is a table over the input
# transition, which a comparison at one input transition would not cover
set lines [read_lines $good/cpr_top_shift_fast_late.lib]
lassign [shift_value $lines in_valid setup_rising "" 0] lines value
set table [expr {$value - 1}]
if {![regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} [lindex $lines $table] -> indent edge]
    || ![regexp {values\("([-0-9.]+)"\)} [lindex $lines $value] -> number]} {
    error "damage.tcl: unexpected setup table of in_valid in cpr_top_shift_fast_late.lib"
}
set lines [lreplace $lines $table $value \
    "${indent}${edge}_constraint(constraint_1) \{" \
    "${indent}  index_1(\"0.01000, 0.10000\");" \
    "${indent}  values(\"$number, $number\");"]
set template [lsearch -regexp $lines {^\s*lu_table_template\(}]
if {$template < 0} {
    error "damage.tcl: no table template in cpr_top_shift_fast_late.lib"
}
set lines [linsert $lines $template \
    "  lu_table_template(constraint_1) \{" \
    "    variable_1 : constrained_pin_transition;" \
    "    index_1(\"0.01000, 0.10000\");" \
    "  \}"]
write_lines $bad/cpr_top_shift_fast_late.lib $lines

# Typical shift models with the latest rising clock_core latency 1 ns
# late in both
foreach kind {early late} {
    set lines [read_lines [expr {$kind eq "late" ? "$bad" : "$good"}]/cpr_top_shift_typ_$kind.lib]
    set pin [lsearch -regexp $lines {^\s*pin\("clk_core"\)}]
    set arc [lsearch -start $pin -regexp $lines {timing_type : max_clock_tree_path;}]
    set value [lsearch -start $arc -regexp $lines {values\("[-0-9.]+"\)}]
    if {$pin < 0 || $arc < 0 || $value < 0 || $value > $arc + 3} {
        error "damage.tcl: no latest clock tree arc of clk_core in cpr_top_shift_typ_$kind.lib"
    }
    regexp {values\("([-0-9.]+)"\)} [lindex $lines $value] -> number
    lset lines $value [regsub {values\("[-0-9.]+"\)} [lindex $lines $value] [format {values("%.5f")} [expr {$number + 1.0}]]]
    set shift_typ_$kind $lines
}
write_lines $bad/cpr_top_shift_typ_late.lib $shift_typ_late

# Early typical shift model with the last load point of the rising
# clock-to-output table of out_valid moved off the compared points
set lines $shift_typ_early
lassign [shift_value $lines out_valid rising_edge cell_rise 0] lines value
set index [expr {$value - 1}]
if {![regexp {^(\s*index_1\("[^"]*,\s*)[0-9.]+("\);)$} [lindex $lines $index] -> head tail]} {
    error "damage.tcl: no load index before the out_valid values in cpr_top_shift_typ_early.lib"
}
lset lines $index "${head}0.40000$tail"
write_lines $bad/cpr_top_shift_typ_early.lib $lines

# Shift mode constraints with test_mode left at 0
set text [join [read_lines $good/cpr_top_shift.sdc] \n]
set count [regsub -all {set_case_analysis 1 \[get_ports \{test_mode\}\]} $text \
    {set_case_analysis 0 [get_ports {test_mode}]} text]
if {$count != 1} {
    error "damage.tcl: no case analysis on test_mode in cpr_top_shift.sdc"
}
write_lines $bad/cpr_top_shift.sdc [split $text \n]
