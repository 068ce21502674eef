# ==============================================================
# macro_antenna.tcl  Antenna diodes where check_antennas undercounts
# ==============================================================

# check_antennas leaves out two areas that the kit's deck counts in the
# GDS: the metal inside a macro, which the macro's LEF gives as
# ANTENNAMAXAREACAR on each input, and the block's own pin shapes. On the
# final layout of run r16 an SRAM address net read 171.5 in
# check_antennas and 227.3 in the deck (the pin's own ratio is 55.4), and
# the net of input reg_wdata[13] read 199.95 against 200.7 (its pin shape
# is 0.144 um2 on a gate of 0.2 um2). Here each macro input and each cell
# input on a port's net is held to the cumulative rule with those areas
# added, and an input over it gets an antenna diode beside its pin.

# Antenna figures by master and pin, from the cell and macro LEFs
proc macro_antenna_figures {} {
    set figures [dict create]
    foreach path [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        set file [open $path]
        set master ""
        set pin ""
        foreach line [split [read $file] \n] {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
                set pin ""
                continue
            }
            if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
                continue
            }
            if {$master eq "" || $pin eq ""} {
                continue
            }
            foreach {keyword kind} {ANTENNAMAXAREACAR car ANTENNAGATEAREA gate} {
                if {[regexp "^\\s*$keyword\\s+(\[0-9.eE+-\]+)" $line -> value]} {
                    set old [expr {[dict exists $figures $master $pin $kind] ? [dict get $figures $master $pin $kind] : 0.0}]
                    dict set figures $master $pin $kind [expr {$kind eq "car" ? max($old, $value) : $old + $value}]
                }
            }
        }
        close $file
    }
    return $figures
}

# Cumulative ratios and their limits by layer for one pin of a net, as
# check_antennas reports them
proc macro_antenna_ratios {net inst_name pin_name} {
    utl::redirectStringBegin
    check_antennas -net [$net getName] -verbose
    set text [utl::redirectStringEnd]
    set wanted [string map {\\ ""} "$inst_name/$pin_name"]
    set ratios {}
    set inside 0
    set layer ""
    set value ""
    foreach line [split $text \n] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set inside [expr {[string map {\\ ""} $name] eq $wanted}]
            continue
        }
        if {!$inside} {
            continue
        }
        if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
            set value ""
        } elseif {[regexp {^\s*Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
        } elseif {[regexp {^\s*Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit]} {
            if {$value eq ""} {
                error "macro_antenna: no cumulative ratio before its limit on $wanted"
            }
            lappend ratios [list $layer $value $limit]
            set value ""
        }
    }
    if {![llength $ratios]} {
        error "macro_antenna: check_antennas reported no ratio for $wanted"
    }
    return $ratios
}

# Pin shape areas of a port by routing level, in um2
proc macro_antenna_port_areas {bterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set areas {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            dict incr areas $level 0
            dict set areas $level [expr {[dict get $areas $level]
                + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
        }
    }
    return $areas
}

# Inputs over the rule, as a list of iterm, layer, ratio and limit
proc macro_antenna_check {figures} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]

    # Inputs to judge, with the ratio that check_antennas leaves out,
    # first at macros, then on port nets
    set inputs {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal] && [dict exists $figures $master $pin car]} {
                lappend inputs [list $iterm [dict create 0 [dict get $figures $master $pin car]]]
            }
        }
    }
    set macros [llength $inputs]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set areas [macro_antenna_port_areas $bterm]
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || ![dict exists $figures $master $pin gate]} {
                continue
            }
            set gate [dict get $figures $master $pin gate]
            set extra {}
            dict for {level area} $areas {
                dict set extra $level [expr {$area / $gate}]
            }
            lappend inputs [list $iterm $extra]
        }
    }

    # A layer's ratio takes the pin shapes at its level and below.
    set over {}
    foreach input $inputs {
        lassign $input iterm extra
        foreach ratio [macro_antenna_ratios [$iterm getNet] [[$iterm getInst] getName] [[$iterm getMTerm] getName]] {
            lassign $ratio layer value limit
            set level [[$tech findLayer $layer] getRoutingLevel]
            set added 0.0
            dict for {from amount} $extra {
                if {$from <= $level} {
                    set added [expr {$added + $amount}]
                }
            }
            if {$limit > 0 && $value + $added >= $limit} {
                lappend over [list $iterm $layer [expr {$value + $added}] $limit]
                break
            }
        }
    }
    puts "macro_antenna: $macros macro inputs and [expr {[llength $inputs] - $macros}] port net inputs checked,\
        [llength $over] over the rule"
    return $over
}

# One diode beside each pin, legalized with every other cell held
proc macro_antenna_diodes {over} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster $::env(MACRO_ANTENNA_DIODE)]
    if {$diode eq "NULL"} {
        error "macro_antenna: no diode cell $::env(MACRO_ANTENNA_DIODE)"
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set nets {}
    foreach item $over {
        lassign $item iterm layer value limit
        set net [$iterm getNet]
        set name "macro_antenna_[incr ::macro_antenna_count]"
        set inst [odb::dbInst_create $block $diode $name]
        [$inst findITerm A] connect $net
        set box [$iterm getBBox]
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $inst setPlacementStatus PLACED
        puts [format "macro_antenna: %s/%s on %s, %s ratio %.1f against %.1f, diode %s" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $layer $value $limit $name]
        lappend nets $net
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_connect
    return $nets
}
