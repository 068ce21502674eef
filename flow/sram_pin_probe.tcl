# ==============================================================
# sram_pin_probe.tcl  Shift of a buffer at each SRAM clock pin
# ==============================================================

# One corner a session, since latencies mix when several corners are
# loaded. The design, constraints and parasitics are read as
# scripts/clock_tree.tcl reads them, which judges the SRAM windows on
# the finished layout, so the routed windows here are that check's. For
# each SRAM, a buffer of each cell of PROBE_CELLS at the macro's A_CLK,
# and each buffer of the pin's own chain at each size of PROBE_SIZES, is
# tried in turn (flow/sram_pin_delay.tcl), and the shift of the pin and
# of its registers on placement estimates is added to the routed
# arrivals. flow/sram_pin_choose.py proposes pairs of changes from the
# three corners, which a second pass with PROBE_LIST measures, and then
# picks one change from all that was measured.
#
# Output, one line each (times in ns):
#   mean CORNER MEAN_INSERTION
#   window CORNER MACRO CHANGE LOW HIGH SLEW   (CHANGE 'none': the layout as
#                                              it is; SLEW at A_CLK)

proc fail {message} {
    puts "FAIL sram_pin_probe: $message"
    exit 1
}

foreach name {PROBE_ODB PROBE_CORNER PROBE_OUT PROBE_SIZES PDK_ROOT FLOW_HOME PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "environment variable $name is not set"
    }
}
set corner $::env(PROBE_CORNER)
# PROBE_CELLS may be empty: no buffer is then tried at the pins.
if {![info exists ::env(PROBE_CELLS)]} {
    fail "environment variable PROBE_CELLS is not set"
}
set limited_clock clk_core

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
foreach file [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib \
                  $kit/sg13g2_sram/lib/${sram}_$sram_view.lib] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
    read_liberty $file
}
read_db $::env(PROBE_ODB)
set ::clock_tree_built 1
source flow/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_WIRE_LAYERS)] && $::env(CLOCK_WIRE_LAYERS) ne ""} {
    set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)
}
source [file join [file dirname [info script]] sram_pin_delay.tcl]

set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set spef_file [file rootname $::env(PROBE_OUT)].spef
extract_parasitics -ext_model_file $rules
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

# ==============================================================
# Routed windows
# ==============================================================

set sink_of [dict create]
set core_arrivals {}
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    set arrival [get_property $pin arrival_max_rise]
    if {$clock eq $limited_clock} {
        lappend core_arrivals $arrival
    }
    dict set sink_of [get_full_name [get_cells -of_objects $pin]] [list $pin $clock]
}
if {[llength $core_arrivals] == 0} {
    fail "$corner: no $limited_clock sinks"
}

set macros {}
set window_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set macro [get_cells $name]
    set macro_name [get_full_name $macro]
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set cells [concat \
        [get_fanin -to $inputs -flat -only_cells -startpoints_only] \
        [get_fanout -from $outputs -flat -only_cells -endpoints_only]]
    set pins {}
    foreach cell_name [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
        if {$cell_name eq $macro_name || ![dict exists $sink_of $cell_name]} {
            continue
        }
        lassign [dict get $sink_of $cell_name] pin clock
        if {$clock eq $limited_clock} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        fail "$corner: no $limited_clock registers on the pins of $name"
    }
    lappend macros $inst
    dict set window_pins $name [list [get_pins $name/A_CLK] $pins]
}

proc window_sample {name} {
    lassign [dict get $::window_pins $name] clock_pin pins
    set sample [list [get_property $clock_pin arrival_max_rise]]
    foreach pin $pins {
        lappend sample [get_property $pin arrival_max_rise]
    }
    return $sample
}

# Offsets of the registers from the pin, given routed arrivals and the
# estimated shifts since the base estimate
proc window_offsets {routed base sample} {
    set values {}
    foreach r $routed b $base s $sample {
        lappend values [expr {$r + $s - $b}]
    }
    set pin [lindex $values 0]
    set offsets [lmap value [lrange $values 1 end] {expr {$value - $pin}}]
    set offsets [lsort -real $offsets]
    return [list [lindex $offsets 0] [lindex $offsets end]]
}

# With PROBE_REMOVE_SPAN set (um), chain buffers on short nets are also
# tried taken out.
set remove_span 0
if {[info exists ::env(PROBE_REMOVE_SPAN)] && $::env(PROBE_REMOVE_SPAN) ne ""} {
    set remove_span $::env(PROBE_REMOVE_SPAN)
}

# With PROBE_LIST set, only the changes that it lists ('MACRO CHANGE'
# lines, from sram_pin_choose.py propose) are tried.
set listed 0
set probe_list [dict create]
if {[info exists ::env(PROBE_LIST)] && $::env(PROBE_LIST) ne ""} {
    set listed 1
    set channel [open $::env(PROBE_LIST)]
    foreach line [split [read $channel] "\n"] {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 0} {
            continue
        }
        if {[llength $fields] != 2} {
            fail "unreadable line '$line' in $::env(PROBE_LIST)"
        }
        dict lappend probe_list [lindex $fields 0] [lindex $fields 1]
    }
    close $channel
}

set out [open $::env(PROBE_OUT) w]
puts $out [format "mean %s %.6f" $corner [expr {[tcl::mathop::+ {*}$core_arrivals] / [llength $core_arrivals]}]]
set routed [dict create]
foreach inst $macros {
    set name [$inst getName]
    dict set routed $name [window_sample $name]
    puts $out [format "window %s %s none %.4f %.4f %.4f" $corner $name \
        {*}[window_offsets [dict get $routed $name] [dict get $routed $name] [dict get $routed $name]] \
        [get_property [get_pins $name/A_CLK] slew_max]]
}

# ==============================================================
# Candidates on placement estimates
# ==============================================================

set routed_slew [dict create]
foreach inst $macros {
    dict set routed_slew [$inst getName] [get_property [get_pins [$inst getName]/A_CLK] slew_max]
}
estimate_parasitics -placement
set base [dict create]
set base_slew [dict create]
foreach inst $macros {
    dict set base [$inst getName] [window_sample [$inst getName]]
    dict set base_slew [$inst getName] [get_property [get_pins [$inst getName]/A_CLK] slew_max]
}
foreach inst $macros {
    set name [$inst getName]
    if {$listed} {
        set changes [expr {[dict exists $probe_list $name] ? [dict get $probe_list $name] : {}}]
    } else {
        set changes [pin_delay_candidates $inst $::env(PROBE_CELLS) $::env(PROBE_SIZES) $remove_span]
    }
    foreach change $changes {
        lassign [pin_delay_apply $inst $change probe_pin_delay] record
        estimate_parasitics -placement
        set sample [window_sample $name]
        # The slew is the estimate's, against the estimate as laid out,
        # added to the routed one.
        set slew [get_property [get_pins $name/A_CLK] slew_max]
        pin_delay_undo $record
        puts $out [format "window %s %s %s %.4f %.4f %.4f" $corner $name $change \
            {*}[window_offsets [dict get $routed $name] [dict get $base $name] $sample] \
            [expr {[dict get $routed_slew $name] + $slew - [dict get $base_slew $name]}]]
        flush $out
    }
}
estimate_parasitics -placement
foreach inst $macros {
    set name [$inst getName]
    set again [window_sample $name]
    foreach b [dict get $base $name] a $again {
        if {abs($a - $b) > 1e-6} {
            fail "$corner: $name arrivals not restored after the candidates ($b, $a)"
        }
    }
}
close $out
puts "sram_pin_probe $corner: [llength $macros] SRAMs, in $::env(PROBE_OUT)"
