# ==============================================================
# view_figures.tcl  Port slacks and slews of the netlist or the model
#                   at each chip load
# ==============================================================

set views  $::env(VIEWS_DIR)
set design $::env(VIEWS_DESIGN)

# The netlist reads the kit's views of the corner. The model is read as
# the chip reads it: the late model for the latest paths (-max), the early
# one for the earliest (-min).
if {$design eq "netlist"} {
    foreach lib $::env(VIEWS_LIBS) {
        read_liberty $lib
    }
} else {
    read_liberty -max $::env(VIEWS_MODEL_LATE)
    read_liberty -min $::env(VIEWS_MODEL_EARLY)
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

# ==============================================================
# Port slacks at each chip load
# ==============================================================

# Every output is loaded with each point of the tables' load index in
# turn. The SPEF is read again after every change of load, because a
# load set after read_spef is not seen by the reduced port net.
set figures [open $::env(VIEWS_FIGURES).tmp w]
puts $figures "port\tdirection\tload\tsetup_rise\tsetup_fall\thold_rise\thold_fall\tslew_max_rise\tslew_max_fall\tslew_min_rise\tslew_min_fall"
foreach load $::env(VIEWS_LOADS) {
    set_load -pin_load $load [all_outputs]
    if {$design eq "netlist"} {
        read_spef $::env(VIEWS_SPEF)
    }
    foreach port [get_ports *] {
        set name [get_property $port full_name]
        set direction [get_property $port direction]
        set row [list $name $direction $load]
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            set slack [get_property $port $property]
            lappend row [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.4f $slack] : "none"}]
        }
        foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
            set slew [expr {$direction eq "output" ? [get_property $port $property] : "none"}]
            lappend row [expr {[string is double -strict $slew] ? [format %.4f $slew] : "none"}]
        }
        puts $figures [join $row \t]
    }
}
close $figures
file rename -force $::env(VIEWS_FIGURES).tmp $::env(VIEWS_FIGURES)

# ==============================================================
# Netlist: input capacitance, leakage and parasitic annotation
# ==============================================================

# The model's input pins carry the capacitance of the port's net. The
# netlist gives it by report_net, whose range runs from the lowest to
# the highest pin capacitance of the corner.
if {$design eq "netlist"} {
    set capacitances [open $::env(VIEWS_FIGURES)_capacitance.tmp w]
    puts $capacitances "port\tcapacitance"
    foreach port [get_ports *] {
        if {[get_property $port direction] ne "input"} {
            continue
        }
        set name [get_property $port full_name]
        set command [list report_net -digits 5 $name]
        with_output_to_variable report $command
        if {![regexp {Total capacitance: (?:[-0-9.e]+-)?([-0-9.e]+)} $report -> total]} {
            error "view_figures.tcl: no total capacitance of the net of $name"
        }
        puts $capacitances "$name\t$total"
    }
    close $capacitances
    file rename -force $::env(VIEWS_FIGURES)_capacitance.tmp [file rootname $::env(VIEWS_FIGURES)]_capacitance.tsv

    with_output_to_variable report {report_power -digits 9}
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $report -> leakage]
        || ![string is double -strict $leakage]} {
        error "view_figures.tcl: no total leakage in report_power"
    }
    set file [open [file rootname $::env(VIEWS_FIGURES)]_leakage.txt w]
    puts $file $leakage
    close $file

    # Clock latency of each clock, without derate as in the models
    unset_timing_derate
    set latency [open [file rootname $::env(VIEWS_FIGURES)]_latency.tsv w]
    puts $latency "clock\tedge\tmin\tmax"
    set clock ""
    set edge ""
    with_output_to_variable report {report_clock_latency -clock [all_clocks] -digits 5}
    foreach line [split $report \n] {
        if {[regexp {^Clock (\S+)$} $line -> clock]} {
        } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} {
        } elseif {[regexp {^(\S+) (\S+) latency$} $line -> low high]} {
            puts $latency [join [list $clock $edge $low $high] \t]
        }
    }
    close $latency

    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    set annotation [open [file rootname $::env(VIEWS_FIGURES)]_annotation.txt w]
    puts -nonewline $annotation $report
    close $annotation
}

# ==============================================================
# Port slacks with the block's OCV derate
# ==============================================================

# The block's constraints derate cells and nets (set_timing_derate). The
# netlist is timed here with those derates, and the model with the same
# commands, which reach its arcs as cell delays: that is how a chip
# applies its derate to the model. Outputs carry the specified load.
if {[info exists ::env(VIEWS_DERATED_FIGURES)]} {
    set derates [regexp -all -inline -line {^set_timing_derate .*$} $text]
    if {![llength $derates]} {
        error "view_figures.tcl: no set_timing_derate in $::env(VIEWS_MODEL_SDC)"
    }
    foreach command $derates {
        eval $command
    }
    set_load -pin_load $::env(VIEWS_DERATE_LOAD) [all_outputs]
    if {$design eq "netlist"} {
        read_spef $::env(VIEWS_SPEF)
    }
    set derated [open $::env(VIEWS_DERATED_FIGURES).tmp w]
    puts $derated "port\tdirection\tload\tsetup_rise\tsetup_fall\thold_rise\thold_fall"
    foreach port [get_ports *] {
        set row [list [get_property $port full_name] [get_property $port direction] $::env(VIEWS_DERATE_LOAD)]
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            set slack [get_property $port $property]
            lappend row [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.4f $slack] : "none"}]
        }
        puts $derated [join $row \t]
    }
    close $derated
    file rename -force $::env(VIEWS_DERATED_FIGURES).tmp $::env(VIEWS_DERATED_FIGURES)
    unset_timing_derate
}

# ==============================================================
# Reset assertion
# ==============================================================

# The constraints bound the reset assertion from each reset port to one
# core period, with the clock latency ignored. A timing model cannot
# carry that bound (see doc/integration.rst), so the functional netlist
# session writes the part of it that lies inside the block: the delay
# from the pin to the farthest endpoint of the bound with that
# endpoint's setup, timed with the port's input delay at 0.
if {$design eq "netlist" && [info exists ::env(VIEWS_RESET_FIGURES)]} {
    set bound [get_property [get_clocks clk_core] period]
    set_input_delay 0 -clock [get_clocks clk_core] [get_ports rst_core_n]
    set_input_delay 0 -clock [get_clocks clk_reg]  [get_ports rst_reg_n]
    set_max_delay $bound -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
    set reset [open $::env(VIEWS_RESET_FIGURES).tmp w]
    puts $reset "port\tbound\tdelay\tendpoint"
    foreach port {rst_core_n rst_reg_n} {
        # with_output_to_variable runs its body in a scope of its own
        set command [list report_checks -from [get_ports $port] -path_delay max -digits 4]
        with_output_to_variable report $command
        if {![regexp {Endpoint: (\S+)} $report -> endpoint]
            || ![regexp {\n\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
            error "view_figures.tcl: no reset assertion path from $port"
        }
        puts $reset [join [list $port $bound [format %.4f [expr {$bound - $slack}]] $endpoint] \t]
    }
    close $reset
    file rename -force $::env(VIEWS_RESET_FIGURES).tmp $::env(VIEWS_RESET_FIGURES)
}
