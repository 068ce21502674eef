# ==============================================================
# sram_clock_trim.tcl  SRAM clock windows on the routed wires
# ==============================================================

# Sourced by eco.tcl on the routed base database, with sign-off's slow
# and fast parasitics of that database loaded. Each SRAM clock pin
# (A_CLK) must arrive 0 to 0.45 ns (trim_lead) ahead of every clk_core
# register on the macro's own pins at slow (spec, clock section;
# scripts/clock_tree.tcl judges it on the finished layout).
#
# Run r15 missed it at three SRAMs by up to 0.028 ns. The base layout of
# that run shows two causes:
# - Four registers on every SRAM's address (hdr_rd_addr 0, 1, 2 and 5,
#   which synthesis shares between the carriers) sit behind delay
#   buffers that the tree builder added for balance, 0.1 ns after every
#   other register on those pins, so the spread of each window's
#   registers was 0.41 of its 0.45 ns.
# - post_cts.tcl sets the pins on placement estimates against the
#   latest register of the whole design, and routing moves the SRAM
#   branches against the others by up to 0.12 ns.
#
# Stage 1 removes the nearest delay buffer ahead of a register that lies
# more than trim_spread above the earliest register of an SRAM, so that
# each window keeps at least 0.12 ns of room, the largest routing shift
# seen in run r15. Stage 2 moves each pin that lies outside the middle
# third of its room towards the middle, through the buffers that drive
# that pin alone: a smaller drive strength makes it later, and a delay
# buffer removed, alone or with one smaller buffer, makes it earlier. A change is judged by its shift
# on placement estimates, added to the routed arrivals, and the window
# is measured again by scripts/clock_tree.tcl on the finished layout.

set ::trim_lead    0.45
set ::trim_spread  0.33
# A second ECO round of cpr6_top sets SRAM_TRIM_SPREAD lower: its windows
# at fast are 0.48 of the slow one, and the registers' spread at slow
# shrinks less than that (run d05a: carrier 4 spread 0.330 ns at slow and
# 0.200 ns at fast against 0.217).
if {[info exists ::env(SRAM_TRIM_SPREAD)] && $::env(SRAM_TRIM_SPREAD) ne ""} {
    set ::trim_spread $::env(SRAM_TRIM_SPREAD)
}
set ::trim_sizes   {8 4}
set ::trim_clock   clk_core
# With SRAM_TRIM_ANY_BUFFER set, stage 2 may also remove a buffer of the
# tree's own that drives the pin alone (run d04: carrier 1's pin 0.13 ns
# late at slow behind two such buffers and no delay buffer).
set ::trim_any_buffer [expr {[info exists ::env(SRAM_TRIM_ANY_BUFFER)] && $::env(SRAM_TRIM_ANY_BUFFER) ne ""
    && $::env(SRAM_TRIM_ANY_BUFFER) ne "0"}]
# With SRAM_TRIM_RETAP set, stage 2 may also move the input of the
# chain's first buffer one or two buffers up the tree, past buffers that
# also drive other loads (run d05a: carrier 1's pin still 0.06 ns later
# than the middle of its room at slow after its last buffer went, and
# 0.012 ns outside its window at fast).
set ::trim_retap [expr {[info exists ::env(SRAM_TRIM_RETAP)] && $::env(SRAM_TRIM_RETAP) ne ""
    && $::env(SRAM_TRIM_RETAP) ne "0"}]
# With SRAM_TRIM_PIN_FILE set (a third ECO round of cpr6_top), stages 1
# and 2 are left out and stage 3 puts the buffer that each line of the
# file names ('MACRO CHANGE', from flow/sram_pin_choose.py) at that
# SRAM's A_CLK, or resizes a buffer of the pin's own chain
# (flow/sram_pin_delay.tcl). Run d05: stage 2's move of carrier
# 1's chain up the tree read -0.116 ns on placement estimates and came
# to -0.253 ns on the routed wires, and stages 1 and 2 judge slow alone,
# so four windows ended outside at slow, typical or fast by up to 0.039
# ns. A buffer under the pin leaves the routed net above it as it was,
# and its shift was measured at every corner (flow/sram_pin_probe.tcl).
set ::trim_pin_file ""
# New buffers are named after the round (SRAM_TRIM_ROUND), so that a
# later round's names differ from an earlier one's.
set ::trim_round ""
if {[info exists ::env(SRAM_TRIM_ROUND)] && $::env(SRAM_TRIM_ROUND) ne ""} {
    set ::trim_round $::env(SRAM_TRIM_ROUND)_
}
if {[info exists ::env(SRAM_TRIM_PIN_FILE)] && $::env(SRAM_TRIM_PIN_FILE) ne ""} {
    set ::trim_pin_file $::env(SRAM_TRIM_PIN_FILE)
    if {![file readable $::trim_pin_file]} {
        error "sram_clock_trim: cannot read $::trim_pin_file"
    }
}
set trim_report $::env(REPORTS_DIR)/sram_clock_trim.rpt

set ::trim_block [ord::get_db_block]
set ::trim_touched [dict create]

proc trim_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc trim_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc trim_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc trim_inputs {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc trim_is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Buffers that drive this A_CLK and nothing else, nearest first
proc trim_chain {macro} {
    set chain {}
    set net [[$macro findITerm A_CLK] getNet]
    while {[trim_inputs $net] == 1} {
        set driver [trim_driver $net]
        if {$driver eq "" || ![trim_is_buffer $driver]} {
            break
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

# Whether a clock net reaches an SRAM clock pin
proc trim_reaches_macro {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            return 1
        }
        if {$depth > 0 && [trim_is_buffer $inst]
                && [trim_reaches_macro [[trim_output $inst] getNet] [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# Nearest delay buffer above a register's clock pin, through buffers
# only (a clock gate ends the search)
proc trim_delay_above {iterm} {
    set net [$iterm getNet]
    for {set level 0} {$level < 4} {incr level} {
        set driver [trim_driver $net]
        if {$driver eq "" || ![trim_is_buffer $driver]} {
            return ""
        }
        if {[string match delaybuf_* [$driver getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Clock pins of the clk_core registers on the macro's own pins, found as
# scripts/clock_tree.tcl finds them
proc trim_registers {macro_name} {
    set macro [get_cells $macro_name]
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set cells [concat \
        [get_fanin -to $inputs -flat -only_cells -startpoints_only] \
        [get_fanout -from $outputs -flat -only_cells -endpoints_only]]
    set pins {}
    foreach cell [lsort -unique $cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            if {![get_property $pin is_register_clock]} {
                continue
            }
            set clocks [get_property $pin clocks]
            if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq $::trim_clock} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Arrival of every pin of interest under the present parasitics
proc trim_sample {} {
    set sample [dict create]
    foreach pin [dict keys $::trim_pins] {
        dict set sample $pin [trim_arrival $pin]
    }
    return $sample
}

# Predicted routed arrival: the routed figure plus the shift on
# placement estimates since the first estimate
proc trim_predicted {pin sample} {
    return [expr {[dict get $::trim_routed $pin] + [dict get $sample $pin] - [dict get $::trim_base $pin]}]
}

# Earliest and latest register, and A_CLK, of one SRAM
proc trim_window {macro_name sample} {
    set arrivals {}
    foreach pin [dict get $::trim_macros $macro_name] {
        lappend arrivals [list [trim_predicted $pin $sample] $pin]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    return [list [lindex $arrivals 0 0] [lindex $arrivals end 0] \
        [trim_predicted [dict get $::trim_clock_pins $macro_name] $sample] $arrivals]
}

proc trim_line {channel macro_name sample} {
    lassign [trim_window $macro_name $sample] earliest latest arrival
    set room [expr {$earliest - ($latest - $::trim_lead)}]
    puts $channel [format "  %s  A_CLK %.3f ns  offset %.3f to %.3f ns  spread %.3f  room %.3f ns" \
        $macro_name $arrival [expr {$earliest - $arrival}] [expr {$latest - $arrival}] \
        [expr {$latest - $earliest}] $room]
}

# Loads of a buffer moved to its input net, and back
proc trim_bypass {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[trim_output $inst] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
            $iterm disconnect
            $iterm connect $input
        }
    }
    return [list $input $output $loads]
}

proc trim_restore {bypass} {
    lassign $bypass input output loads
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
}

proc trim_touch {net} {
    if {$net ne "NULL"} {
        dict set ::trim_touched [$net getName] 1
    }
}

proc trim_remove {inst} {
    lassign [trim_bypass $inst] input output
    odb::dbInst_destroy $inst
    dict unset ::trim_touched [$output getName]
    odb::dbNet_destroy $output
    trim_touch $input
}

# Input of a chain's first buffer moved to the input net of the buffer
# that drives it, levels times up, through buffers only. Returns the
# old and new nets, or an empty list where the tree offers no such net.
proc trim_retap_nets {first levels} {
    set iterm [$first findITerm A]
    set old [$iterm getNet]
    set net $old
    for {set level 0} {$level < $levels} {incr level} {
        set driver [trim_driver $net]
        if {$driver eq "" || ![trim_is_buffer $driver]} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list $old $net]
}

proc trim_retap {first net} {
    set iterm [$first findITerm A]
    $iterm disconnect
    $iterm connect $net
}

proc trim_resize {inst size} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
    trim_touch [[$inst findITerm A] getNet]
    trim_touch [[trim_output $inst] getNet]
}

# ==============================================================
# Routed arrivals
# ==============================================================

set ::trim_macros [dict create]
set ::trim_clock_pins [dict create]
set ::trim_pins [dict create]
foreach macro [$::trim_block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set name [$macro getName]
    set registers [trim_registers $name]
    if {[llength $registers] == 0} {
        error "sram_clock_trim: no $::trim_clock registers on the pins of $name"
    }
    set clock_pin [get_pins $name/A_CLK]
    dict set ::trim_macros $name $registers
    dict set ::trim_clock_pins $name $clock_pin
    dict set ::trim_pins $clock_pin 1
    foreach pin $registers {
        dict set ::trim_pins $pin 1
    }
}
if {[dict size $::trim_macros] == 0} {
    error "sram_clock_trim: no SRAM in the block"
}
set ::trim_routed [trim_sample]
set ::trim_base $::trim_routed

set trim_channel [open $trim_report w]
puts $trim_channel "SRAM clock windows at slow, sign-off's routed parasitics of the database repaired\
    (offset = register - A_CLK, window 0 to $::trim_lead ns)"
foreach name [dict keys $::trim_macros] {
    trim_line $trim_channel $name $::trim_routed
}

# Shifts are taken on placement estimates from here on.
estimate_parasitics -placement
set ::trim_base [trim_sample]
set sample $::trim_base

# ==============================================================
# Stage 1: registers lifted by delay buffers
# ==============================================================

set removed_count 0
set trimmed 0
if {$::trim_pin_file eq ""} {
puts $trim_channel "Stage 1: delay buffers ahead of registers more than $::trim_spread ns above an SRAM's earliest"
for {set round 0} {$round < 3} {incr round} {
    set buffers [dict create]
    dict for {name registers} $::trim_macros {
        lassign [trim_window $name $sample] earliest latest arrival arrivals
        set unbuffered 0
        foreach entry $arrivals {
            lassign $entry time pin
            if {$time - $earliest <= $::trim_spread} {
                continue
            }
            set buffer [trim_delay_above [sta::sta_to_db_pin $pin]]
            if {$buffer eq ""} {
                # The first three of a window are named, the rest counted.
                if {[incr unbuffered] <= 3} {
                    puts $trim_channel [format "  %s  %+.3f ns above the earliest, no delay buffer above it" \
                        [get_full_name $pin] [expr {$time - $earliest}]]
                }
                continue
            }
            if {[trim_reaches_macro [[trim_output $buffer] getNet] 8]} {
                puts $trim_channel "  [get_full_name $pin]  [$buffer getName] also clocks an SRAM, kept"
                continue
            }
            dict set buffers [$buffer getName] $buffer
        }
        if {$unbuffered > 3} {
            puts $trim_channel "  [expr {$unbuffered - 3}] more registers of $name without a delay buffer above them"
        }
    }
    if {[dict size $buffers] == 0} {
        break
    }
    foreach {buffer_name buffer} $buffers {
        puts $trim_channel "  round $round  $buffer_name removed"
        trim_remove $buffer
        incr removed_count
    }
    estimate_parasitics -placement
    set sample [trim_sample]
}
foreach name [dict keys $::trim_macros] {
    trim_line $trim_channel $name $sample
}

# ==============================================================
# Stage 2: pins towards the middle of their room
# ==============================================================

puts $trim_channel "Stage 2: pins outside the middle third of their room"
dict for {name registers} $::trim_macros {
    lassign [trim_window $name $sample] earliest latest arrival
    set lowest [expr {$latest - $::trim_lead}]
    set room [expr {$earliest - $lowest}]
    if {$room <= 0.0} {
        error [format "sram_clock_trim: registers of %s spread %.3f ns, over the %.3f ns window" \
            $name [expr {$latest - $earliest}] $::trim_lead]
    }
    set target [expr {($lowest + $earliest) / 2.0}]
    set wanted [expr {$target - $arrival}]
    if {abs($wanted) <= $room / 6.0} {
        continue
    }

    set macro [$::trim_block findInst $name]
    set clock_pin [dict get $::trim_clock_pins $name]
    set chain [trim_chain $macro]
    set candidates {}
    set first_delay ""
    foreach buffer $chain {
        foreach size $::trim_sizes {
            if {"sg13g2_buf_$size" ne [[$buffer getMaster] getName]} {
                lappend candidates [list resize $buffer $size]
            }
        }
        if {[string match delaybuf_* [$buffer getName]]} {
            lappend candidates [list remove $buffer ""]
            if {$first_delay eq ""} {
                set first_delay $buffer
            }
        } elseif {$::trim_any_buffer} {
            lappend candidates [list remove $buffer ""]
        }
    }
    if {$::trim_retap && [llength $chain] > 0} {
        foreach levels {1 2} {
            set nets [trim_retap_nets [lindex $chain end] $levels]
            if {[llength $nets] == 2} {
                lappend candidates [list retap [lindex $chain end] $levels [lindex $nets 1]]
            }
        }
    }
    # The delay buffers of one chain are alike, so only the first one
    # is tried together with a smaller buffer.
    if {$first_delay ne ""} {
        foreach buffer $chain {
            if {$buffer eq $first_delay} {
                continue
            }
            foreach size $::trim_sizes {
                if {"sg13g2_buf_$size" ne [[$buffer getMaster] getName]} {
                    lappend candidates [list both $first_delay $size $buffer]
                }
            }
        }
    }

    set best ""
    set best_error $wanted
    set best_shift 0.0
    foreach candidate $candidates {
        lassign $candidate kind buffer size other
        if {$kind eq "retap"} {
            set old_net [[$buffer findITerm A] getNet]
            trim_retap $buffer $other
            estimate_parasitics -placement
            set shift [expr {[trim_arrival $clock_pin] - [dict get $sample $clock_pin]}]
            trim_retap $buffer $old_net
        } else {
        set resized [expr {$kind eq "resize" ? $buffer : $other}]
        if {$resized ne ""} {
            set master [$resized getMaster]
            $resized swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
        }
        if {$kind ne "resize"} {
            set bypass [trim_bypass $buffer]
        }
        estimate_parasitics -placement
        set shift [expr {[trim_arrival $clock_pin] - [dict get $sample $clock_pin]}]
        if {$kind ne "resize"} {
            trim_restore $bypass
        }
        if {$resized ne ""} {
            $resized swapMaster $master
        }
        }
        if {abs($wanted - $shift) < abs($best_error)} {
            set best $candidate
            set best_error [expr {$wanted - $shift}]
            set best_shift $shift
        }
    }
    if {$best eq ""} {
        puts $trim_channel [format "  %s  %d candidates, none closer to the target (%+.3f ns)" \
            $name [llength $candidates] $wanted]
        estimate_parasitics -placement
        continue
    }
    lassign $best kind buffer size other
    if {$kind eq "resize"} {
        set action "[$buffer getName] [[$buffer getMaster] getName] -> sg13g2_buf_$size"
        trim_resize $buffer $size
    } elseif {$kind eq "remove"} {
        set action "[$buffer getName] removed"
        trim_remove $buffer
    } elseif {$kind eq "retap"} {
        set old_net [[$buffer findITerm A] getNet]
        set action "[$buffer getName] input moved $size buffers up, from [$old_net getName] to [$other getName]"
        trim_retap $buffer $other
        trim_touch $old_net
        trim_touch $other
    } else {
        set action "[$buffer getName] removed, [$other getName] [[$other getMaster] getName] -> sg13g2_buf_$size"
        trim_resize $other $size
        trim_remove $buffer
    }
    estimate_parasitics -placement
    set sample [trim_sample]
    puts $trim_channel [format "  %s  %s  shift %+.3f ns for %+.3f ns (room %.3f ns, %d candidates)" \
        $name $action $best_shift $wanted $room [llength $candidates]]
    incr trimmed
}
} else {

# ==============================================================
# Stage 3: a change at chosen SRAM clock pins
# ==============================================================

source [file join [file dirname [info script]] sram_pin_delay.tcl]
puts $trim_channel "Stage 3: changes at the SRAM clock pins of $::trim_pin_file (stages 1 and 2 left out)"
set channel [open $::trim_pin_file]
set lines [split [read $channel] "\n"]
close $channel
foreach line $lines {
    if {[string trim $line] eq ""} {
        continue
    }
    # Words as written: the database keeps the brackets of a generate
    # index escaped, which list parsing would drop.
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 2} {
        error "sram_clock_trim: unreadable line '$line' in $::trim_pin_file"
    }
    lassign $fields name cell
    set macro [$::trim_block findInst $name]
    if {$macro eq "NULL" || ![dict exists $::trim_macros $name]} {
        error "sram_clock_trim: no SRAM $name"
    }
    lassign [pin_delay_apply $macro $cell sram_pin_delay_$::trim_round$trimmed] record nets
    pin_delay_commit $record
    foreach net $nets {
        trim_touch $net
    }
    estimate_parasitics -placement
    set before $sample
    set sample [trim_sample]
    set clock_pin [dict get $::trim_clock_pins $name]
    puts $trim_channel [format "  %s  %s  A_CLK shift %+.3f ns" $name $cell \
        [expr {[dict get $sample $clock_pin] - [dict get $before $clock_pin]}]]
    incr trimmed
}
# The new buffers' supply pins are joined by the global connection of
# the flow's final report, as every cell that OpenROAD adds. Joining them
# here left the hold repair with EST-0104 (inconsistent parasitics
# state) in the first attempt at round 3.
}
puts $trim_channel "Predicted on the routed arrivals plus the estimated shifts:"
foreach name [dict keys $::trim_macros] {
    trim_line $trim_channel $name $sample
}
close $trim_channel
puts "sram_clock_trim: [dict size $::trim_macros] SRAMs, $removed_count register delay buffers removed,\
    $trimmed SRAM clock paths changed, [dict size $::trim_touched] clock nets to route"
