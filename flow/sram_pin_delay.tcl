# ==============================================================
# sram_pin_delay.tcl  A buffer of its own at an SRAM clock pin
# ==============================================================

# Procedures shared by flow/sram_pin_probe.tcl, which measures what a
# change at each SRAM's A_CLK would shift at one corner, and by the third
# stage of flow/sram_clock_trim.tcl, which makes the chosen one. A change
# is written as one word:
#   CELL        a buffer of that cell at the pin. It stands on the first
#               row outside the macro's placement blockage, under the
#               pin, so that the routed net above it keeps its wires and
#               the new net is a short stub.
#   INST=CELL   a buffer of the pin's own chain (those that drive it and
#               nothing else) given another size. Its wires stay.
#   INST=remove a buffer of the chain taken out, its loads on its input
#               net.
#   A+B         both changes, in that order.
# Only a removal moves wires; the shift is judged on placement
# estimates, which run d06 showed to hold for resizes but not for a
# buffer at the end of a long net (see flow/sram_clock_trim.tcl). The last net of a chain carries the SRAM pin's load over a
# long wire, whose delay is alike at every corner; a buffer at the pin
# takes that load off the wire, so its shift at fast is a small part of
# its shift at slow (run d05: 0.085 against 0.012 ns), while a smaller
# size in the chain shifts both as a cell's delay does.

# Location of the buffer in database units: the pin's x on the site grid,
# on the nearest row that lies wholly outside every blockage of the macro.
proc pin_delay_site {macro master} {
    set block [ord::get_db_block]
    lassign [[$macro findITerm A_CLK] getAvgXY] found pin_x pin_y
    if {!$found} {
        error "sram_pin_delay: no location for [$macro getName]/A_CLK"
    }
    set boxes {}
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] eq $macro} {
            lappend boxes [$blockage getBBox]
        }
    }
    lappend boxes [$macro getBBox]
    set width [$master getWidth]
    set best ""
    set best_distance ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set x [expr {[$box xMin] + (($pin_x - [$box xMin]) / $site_width) * $site_width}]
        if {$x < [$box xMin] || $x + $width > [$box xMax]} {
            continue
        }
        set clear 1
        foreach blocked $boxes {
            if {[$box yMax] > [$blocked yMin] && [$box yMin] < [$blocked yMax]
                    && $x + $width > [$blocked xMin] && $x < [$blocked xMax]} {
                set clear 0
                break
            }
        }
        if {!$clear} {
            continue
        }
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $x [$box yMin] [$row getOrient]]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "sram_pin_delay: no row near [$macro getName]/A_CLK"
    }
    return $best
}

# The buffer between A_CLK and the net that drove it
proc pin_delay_insert {macro cell name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "sram_pin_delay: no cell $cell"
    }
    set iterm [$macro findITerm A_CLK]
    set old [$iterm getNet]
    if {$old eq "NULL"} {
        error "sram_pin_delay: [$macro getName]/A_CLK has no net"
    }
    lassign [pin_delay_site $macro $master] x y orient
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $iterm disconnect
    [$inst findITerm A] connect $old
    [$inst findITerm X] connect $net
    $iterm connect $net
    return $inst
}

# The buffer taken out again, A_CLK back on the net above it
proc pin_delay_remove {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Buffers that drive the A_CLK and nothing else, nearest first. With
# SRAM_PIN_SKIP_ANTENNA set (round 4), an antenna diode on a net is no
# load; round 3 counted it as one, and keeps doing so.
proc pin_delay_chain {macro} {
    set skip_antenna [expr {[info exists ::env(SRAM_PIN_SKIP_ANTENNA)]
        && $::env(SRAM_PIN_SKIP_ANTENNA) ne "" && $::env(SRAM_PIN_SKIP_ANTENNA) ne "0"}]
    set chain {}
    set net [[$macro findITerm A_CLK] getNet]
    while {$net ne "NULL"} {
        set inputs 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {$skip_antenna
                    && [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            if {[$iterm isInputSignal]} {
                incr inputs
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$inputs != 1 || $driver eq ""
                || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

# Half-perimeter of a net's pins, in um
proc pin_delay_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

# The changes to try at one SRAM: each cell of CELLS at the pin, each
# chain buffer at each other size of SIZES, and, with a REMOVE_SPAN in
# um, each chain buffer taken out whose input and output nets together
# span less than that (INST=remove). Removing a buffer routes its two
# nets as one, so only short ones are tried, whose wires move little.
proc pin_delay_candidates {macro cells sizes {remove_span 0}} {
    set candidates $cells
    foreach buffer [pin_delay_chain $macro] {
        foreach size $sizes {
            set cell sg13g2_buf_$size
            if {[[$buffer getMaster] getName] ne $cell} {
                lappend candidates [$buffer getName]=$cell
            }
        }
        if {$remove_span > 0} {
            set span [expr {[pin_delay_span [[$buffer findITerm A] getNet]]
                + [pin_delay_span [[$buffer findITerm X] getNet]]}]
            if {$span < $remove_span} {
                lappend candidates [$buffer getName]=remove
            }
        }
    }
    return $candidates
}

# Makes a change; returns what pin_delay_undo needs, and the nets whose
# wires the change touches
proc pin_delay_apply {macro change name} {
    set records {}
    set nets {}
    set count 0
    foreach part [split $change +] {
        lassign [pin_delay_apply_one $macro $part ${name}_$count] record touched
        lappend records $record
        lappend nets {*}$touched
        incr count
    }
    return [list $records $nets]
}

proc pin_delay_apply_one {macro change name} {
    set block [ord::get_db_block]
    if {[regexp {^(.+)=remove$} $change -> inst_name]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [lsearch -exact [pin_delay_chain $macro] $inst] < 0} {
            error "sram_pin_delay: $inst_name is not in the clock chain of [$macro getName]"
        }
        # The loads move to the buffer's input net, and the buffer stays,
        # joined to nothing, until pin_delay_commit takes it out.
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads $iterm
                $iterm disconnect
                $iterm connect $input
            }
        }
        [$inst findITerm A] disconnect
        return [list [list bypass $inst $output $loads $input] [list $input]]
    }
    if {[regexp {^(.+)=(sg13g2_buf_[0-9]+)$} $change -> inst_name cell]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [lsearch -exact [pin_delay_chain $macro] $inst] < 0} {
            error "sram_pin_delay: $inst_name is not in the clock chain of [$macro getName]"
        }
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            error "sram_pin_delay: no cell $cell"
        }
        set old [$inst getMaster]
        $inst swapMaster $master
        return [list [list resize $inst $old] \
            [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]]]
    }
    set old_net [[$macro findITerm A_CLK] getNet]
    set buffer [pin_delay_insert $macro $change $name]
    return [list [list insert $buffer] [list $old_net [[$buffer findITerm X] getNet]]]
}

proc pin_delay_undo {records} {
    foreach record [lreverse $records] {
        lassign $record kind inst old loads input
        if {$kind eq "resize"} {
            $inst swapMaster $old
        } elseif {$kind eq "bypass"} {
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $old
            }
            [$inst findITerm A] connect $input
        } else {
            pin_delay_remove $inst
        }
    }
}

# A change made for good: bypassed buffers and their output nets go
proc pin_delay_commit {records} {
    foreach record $records {
        lassign $record kind inst output
        if {$kind eq "bypass"} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
    }
}
