# ==============================================================
# clock_tree.tcl  Insertion delay and skew at one corner
# ==============================================================

set insertion_limit 2.7
set skew_limit      0.6
set limited_clock   clk_core

proc fail {message} {
    puts "FAIL clock_tree: $message"
    exit 1
}

foreach name {CLOCK_ODB CLOCK_CORNER CLOCK_MODE CLOCK_WORK PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "environment variable $name is not set"
    }
}
set odb_file $::env(CLOCK_ODB)
set corner   $::env(CLOCK_CORNER)
set mode     $::env(CLOCK_MODE)
set tag      "$corner $mode"

# ==============================================================
# Corner views
# ==============================================================

# The kit has no standard-cell view at -55 C, so the fast corner pairs
# the -40 C cells with the SRAM's -55 C view.
set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
    fail "unknown corner '$corner' (slow, typ or fast)"
}
lassign [dict get $views $corner] cell_view sram_view
set liberty_files [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib \
    $kit/sg13g2_sram/lib/${sram}_$sram_view.lib]

set sdc_file flow/$mode.sdc
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
foreach file [list $odb_file $sdc_file $rules {*}$liberty_files] {
    if {![file readable $file]} {
        fail "$tag: cannot read $file"
    }
}

# ==============================================================
# Design, constraints and parasitics
# ==============================================================

foreach file $liberty_files {
    read_liberty $file
}
read_db $odb_file

foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [sta::find_liberty_cell $master] in {"" NULL}} {
        fail "$tag: no Liberty view of macro $master"
    }
}

set ::clock_tree_built 1
source $sdc_file

# The rules file holds a single process corner, so every timing corner
# gets the same parasitics. extract_parasitics does not annotate the
# timer, so the result goes through a SPEF of this session's own.
file mkdir $::env(CLOCK_WORK)
set spef_file $::env(CLOCK_WORK)/[file rootname [file tail $odb_file]]_${corner}_$mode.spef
extract_parasitics -ext_model_file $rules
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

# ==============================================================
# Sink arrivals
# ==============================================================

# Sinks are the clock pins of every flip-flop, latch and SRAM. Clock gate
# inputs belong to the tree and are left out.
set sinks [all_registers -clock_pins]
if {[llength $sinks] == 0} {
    fail "$tag: no register clock pins found"
}
set falling [all_registers -clock_pins -fall_clock [all_clocks]]
if {[llength $falling] > 0} {
    fail "$tag: [llength $falling] falling-edge sinks, which this script does not measure\
          ([get_full_name [lindex $falling 0]])"
}

set macro_sinks 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}

set arrivals [dict create]
set unclocked {}
foreach pin $sinks {
    set name [get_full_name $pin]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        incr macro_sinks
    }
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked "$name ([llength $clocks] clocks)"
        continue
    }
    dict lappend arrivals [get_name [lindex $clocks 0]] [list $arrival $name $pin]
}
if {$macro_sinks != $macros} {
    fail "$tag: $macro_sinks SRAM clock pins among the sinks, against $macros SRAMs"
}
if {[llength $unclocked] > 0} {
    fail "$tag: [llength $unclocked] sinks without one clock arrival: [lrange $unclocked 0 4]"
}
if {![dict exists $arrivals $limited_clock]} {
    fail "$tag: no sink is clocked by $limited_clock"
}

# ==============================================================
# Tree paths
# ==============================================================

# Driver of the net on a pin, as {pin PIN}, {port PORT} or nothing
proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {}
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] > 0} {
        return [list pin [lindex $drivers 0]]
    }
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports] > 0} {
        return [list port [lindex $ports 0]]
    }
    return {}
}

# Input of a tree cell that carries the clock
proc clock_input_of {driver} {
    set cell [get_cells -of_objects $driver]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[llength [get_property $input clocks]] > 0} {
            return $input
        }
    }
    return ""
}

proc is_gate {driver} {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
    return [expr {![$cell is_buffer] && ![$cell is_inverter]}]
}

# Tree cells from the port down to a sink, as {pin cell arrival}
proc tree_path {sink} {
    set path [list [list [get_full_name $sink] sink [format %.3f [get_property $sink arrival_max_rise]]]]
    set pin $sink
    for {set depth 0} {$depth < 200} {incr depth} {
        lassign [driver_of $pin] kind driver
        if {$kind eq "port"} {
            lappend path [list [get_full_name $driver] port -]
        }
        if {$kind ne "pin"} {
            break
        }
        set master [get_property [get_cells -of_objects $driver] ref_name]
        lappend path [list [get_full_name $driver] $master [format %.3f [get_property $driver arrival_max_rise]]]
        set pin [clock_input_of $driver]
        if {$pin eq ""} {
            break
        }
    }
    return [lreverse $path]
}

# Nearest gate (neither buffer nor inverter) above a sink, remembered by
# driver pin
set gate_of [dict create]
proc nearest_gate {sink} {
    lassign [driver_of $sink] kind driver
    set climbed {}
    set gate "(none)"
    while {$kind eq "pin"} {
        set key [get_full_name $driver]
        if {[dict exists $::gate_of $key]} {
            set gate [dict get $::gate_of $key]
            break
        }
        lappend climbed $key
        if {[is_gate $driver]} {
            set gate [get_full_name [get_cells -of_objects $driver]]
            break
        }
        set input [clock_input_of $driver]
        if {$input eq ""} {
            break
        }
        lassign [driver_of $input] kind driver
    }
    foreach key $climbed {
        dict set ::gate_of $key $gate
    }
    return $gate
}

# ==============================================================
# Results
# ==============================================================

set report_file $::env(CLOCK_WORK)/clock_tree_${corner}_$mode.rpt
set report [open $report_file w]
puts $report "clock_tree.tcl on $odb_file, corner $corner, mode $mode"
puts $report "late rising arrivals with the SDC's derates, parasitics extracted from $rules\n"

set missed 0
foreach clock [lsort [dict keys $arrivals]] {
    set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
    lassign [lindex $sorted 0]   earliest earliest_sink earliest_pin
    lassign [lindex $sorted end] latest   latest_sink   latest_pin
    set skew [expr {$latest - $earliest}]
    set figures [format "%s %s %-8s insertion %.3f ns  skew %.3f ns  sinks %5d  latest %s  earliest %s" \
        $corner $mode $clock $latest $skew [llength $sorted] $latest_sink $earliest_sink]
    if {$clock eq $limited_clock} {
        set ok [expr {$latest <= $insertion_limit && $skew <= $skew_limit}]
        if {!$ok} {
            incr missed
        }
        puts "[expr {$ok ? "PASS" : "FAIL"}] clock_tree $figures  (limits $insertion_limit / $skew_limit ns)"
    } else {
        puts "INFO clock_tree $figures"
    }

    # Subtrees by their nearest gate
    set groups [dict create]
    foreach entry $sorted {
        dict lappend groups [nearest_gate [lindex $entry 2]] [lindex $entry 0]
    }
    set rows {}
    dict for {gate values} $groups {
        set values [lsort -real $values]
        lappend rows [list $gate [llength $values] [lindex $values 0] [lindex $values end]]
    }
    puts $report [format "%s  insertion %.3f ns  skew %.3f ns  %d sinks" $clock $latest $skew [llength $sorted]]
    puts $report [format "  %-60s %6s %9s %9s" "nearest gate" sinks earliest latest]
    foreach row [lsort -real -decreasing -index 3 $rows] {
        puts $report [format "  %-60s %6d %9.3f %9.3f" {*}$row]
    }
    foreach {label pin} [list latest $latest_pin earliest $earliest_pin] {
        puts $report "  tree path to the $label sink [get_full_name $pin]"
        foreach step [tree_path $pin] {
            puts $report [format "    %-60s %-26s %9s" {*}$step]
        }
    }
    puts $report ""
}
close $report

# ==============================================================
# SRAM windows
# ==============================================================

# Each SRAM clock pin must arrive between sram_lead ahead of the earliest
# register on its own pins and the latest of them. The lead holds at slow
# and scales with the mean clk_core insertion delay against slow, which
# the slow session leaves in the work folder for the other corners.
set sram_lead 0.45
set core_arrivals [lmap entry [dict get $arrivals $limited_clock] {lindex $entry 0}]
set mean_insertion [expr {[tcl::mathop::+ {*}$core_arrivals] / [llength $core_arrivals]}]
set mean_file $::env(CLOCK_WORK)/clock_mean_slow_$mode.txt
if {$corner eq "slow"} {
    set channel [open $mean_file w]
    puts $channel [format %.6f $mean_insertion]
    close $channel
}
if {![file readable $mean_file]} {
    fail "$tag: no mean insertion delay at slow in $mean_file, so the SRAM window cannot be scaled"
}
set channel [open $mean_file r]
set slow_mean [string trim [read $channel]]
close $channel
if {![string is double -strict $slow_mean] || $slow_mean <= 0.0} {
    fail "$tag: unreadable mean insertion delay '$slow_mean' in $mean_file"
}
set window [expr {$sram_lead * $mean_insertion / $slow_mean}]

# Clock arrival and clock of every sink, by cell
set sink_of [dict create]
dict for {clock entries} $arrivals {
    foreach entry $entries {
        lassign $entry arrival name pin
        dict set sink_of [get_full_name [get_cells -of_objects $pin]] [list $arrival $clock]
    }
}

# Registers that launch into the macro's inputs or capture its outputs.
# Both searches stop at the first register, and constant pins (the
# test-mode holds) are not crossed.
set report [open $report_file a]
puts $report [format "SRAM windows  mean insertion %.3f ns, slow %.3f ns  window 0 to %.3f ns" \
    $mean_insertion $slow_mean $window]
set window_missed 0
set macro_count 0
foreach entry [dict get $arrivals $limited_clock] {
    lassign $entry sram_arrival - clock_pin
    if {![[[[sta::sta_to_db_pin $clock_pin] getInst] getMaster] isBlock]} {
        continue
    }
    incr macro_count
    set macro [get_cells -of_objects $clock_pin]
    set macro_name [get_full_name $macro]
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set cells [concat \
        [get_fanin -to $inputs -flat -only_cells -startpoints_only] \
        [get_fanout -from $outputs -flat -only_cells -endpoints_only]]

    set offsets {}
    set foreign 0
    foreach name [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
        if {$name eq $macro_name || ![dict exists $sink_of $name]} {
            continue
        }
        lassign [dict get $sink_of $name] arrival clock
        if {$clock ne $limited_clock} {
            incr foreign
            continue
        }
        lappend offsets [list [expr {$arrival - $sram_arrival}] $name]
    }
    if {[llength $offsets] == 0} {
        incr window_missed
        puts "FAIL sram_window $tag $macro_name  no $limited_clock registers found on its pins"
        continue
    }

    set offsets [lsort -real -index 0 $offsets]
    lassign [lindex $offsets 0] low low_register
    lassign [lindex $offsets end] high high_register
    set ok [expr {$low >= 0.0 && $high <= $window}]
    if {!$ok} {
        incr window_missed
    }
    puts [format "%s sram_window %s %s  offset %.3f to %.3f ns  registers %4d  pin %.3f ns  (window 0 / %.3f ns)" \
        [expr {$ok ? "PASS" : "FAIL"}] $tag $macro_name $low $high [llength $offsets] $sram_arrival $window]
    puts $report "  $macro_name  A_CLK [format %.3f $sram_arrival] ns  registers [llength $offsets]\
        ($foreign on other clocks)"
    puts $report [format "    earliest %+.3f ns  %s" $low $low_register]
    puts $report [format "    latest   %+.3f ns  %s" $high $high_register]
}
close $report

if {$macro_count != $macros || $macro_count == 0} {
    fail "$tag: $macro_count SRAM clock pins on $limited_clock, against $macros SRAMs"
}
set figures [format "%s all %d SRAMs  (window 0 / %.3f ns, scale %.3f)" \
    $tag $macro_count $window [expr {$mean_insertion / $slow_mean}]]
if {$window_missed > 0} {
    incr missed
    puts "FAIL sram_window $figures  $window_missed outside"
} else {
    puts "PASS sram_window $figures"
}

puts "clock_tree $tag: report in $report_file"

if {$missed > 0} {
    exit 1
}
