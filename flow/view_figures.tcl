# ==============================================================
# view_figures.tcl  Port slacks of the netlist or the model
# ==============================================================

set views  $::env(VIEWS_DIR)
set design $::env(VIEWS_DESIGN)

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}

# Ports as the final netlist declares them
set declarations {}
set netlist [open $views/cpr_top.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
        break
    }
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
    }
}
close $netlist

# ==============================================================
# Design
# ==============================================================

if {$design eq "netlist"} {
    read_verilog $views/cpr_top.v
    link_design cpr_top
} else {
    # The model stands alone in a boundary of the same ports, so that the
    # same constraints apply to both designs.
    set boundary $::env(VIEWS_FIGURES).v
    set file [open $boundary w]
    puts $file "module cpr_top_boundary ([join [lmap port $declarations {lindex $port 2}] {, }]);"
    foreach port $declarations {
        lassign $port direction range name
        puts $file "  $direction $range $name;"
    }
    puts $file "  cpr_top model ([join [lmap port $declarations {
        set name [lindex $port 2]
        string cat .$name ($name)
    }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $boundary
    link_design cpr_top_boundary
}

# ==============================================================
# Boundary constraints
# ==============================================================

# The model holds no OCV derate and counts its arcs from the clock
# ports, with the clock latency inside. Both designs are therefore timed
# without derates, with port delays from the clock ports, and with the
# latency kept in every set_max_delay. The bound on the reset ports is
# left out because it also ends on pins that no clock checks, which a
# model cannot hold.
set file [open $::env(VIEWS_MODEL_SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set constraints [open $::env(VIEWS_FIGURES).sdc w]
foreach command [split $text \n] {
    if {[regexp {^(current_design|set_timing_derate) } $command]
        || [regexp {^set_max_delay .*-from (\[list )?\[get_ports } $command]} {
        continue
    }
    regsub { -ignore_clock_latency} $command {} command
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $command {} command
    puts $constraints $command
}
close $constraints
read_sdc $::env(VIEWS_FIGURES).sdc

# Another chip load on every output
if {[info exists ::env(VIEWS_LOAD)]} {
    set_load -pin_load $::env(VIEWS_LOAD) [all_outputs]
}

# The SPEF is read after the loads, which a reduced net would miss.
if {$design eq "netlist"} {
    read_spef $::env(VIEWS_SPEF)
}

# ==============================================================
# Port slacks
# ==============================================================

set figures [open $::env(VIEWS_FIGURES).tmp w]
puts $figures "port\tdirection\tsetup_rise\tsetup_fall\thold_rise\thold_fall\tslew_rise\tslew_fall"
foreach port [get_ports *] {
    set name [get_property $port full_name]
    set direction [get_property $port direction]
    set row [list $name $direction]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set slack [get_property $port $property]
        lappend row [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.4f $slack] : "none"}]
    }
    foreach property {slew_max_rise slew_max_fall} {
        set slew [expr {$direction eq "output" ? [get_property $port $property] : "none"}]
        lappend row [expr {[string is double -strict $slew] ? [format %.4f $slew] : "none"}]
    }
    puts $figures [join $row \t]
}
close $figures
file rename -force $::env(VIEWS_FIGURES).tmp $::env(VIEWS_FIGURES)

if {$design eq "netlist"} {
    report_parasitic_annotation
}
