# ==============================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ==============================================================

set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_enable] getNet]
set core_chains $::env(SCAN_CORE_CHAINS)

# ==============================================================
# Scan flip-flops and their clocks
# ==============================================================

set flops {}
foreach iterm [$enable_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "SCE"} {
        lappend flops $inst
    }
}

set clock_of [dict create]
foreach pin [get_pins */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
    dict set clock_of [[$iterm getInst] getName] $clocks
}

set domain [dict create clk_core {} clk_reg {}]
foreach inst $flops {
    set clocks [dict get $clock_of [$inst getName]]
    if {![dict exists $domain $clocks]} {
        error "scan_stitch.tcl: [$inst getName] is clocked by '$clocks'"
    }
    dict lappend domain $clocks $inst
}

# ==============================================================
# Synchronizer first stages
# ==============================================================

proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_scan_flop {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL"}]
}

# A source is foreign to a flip-flop when it is a port, a tie or a
# flip-flop of another clock.
proc foreign_source {net clocks clock_of} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 1
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return 1
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
        return [expr {[dict get $clock_of [$inst getName]] ne $clocks}]
    }
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    return [expr {$inputs == 0}]
}

# The flip-flop that alone takes a flip-flop's output, directly or through
# a few single-fanout gates; empty if there is none.
proc sole_follower {inst} {
    set net [[$inst findITerm Q] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            return ""
        }
        set loads [signal_loads $net]
        if {[llength $loads] != 1} {
            return ""
        }
        set load [lindex $loads 0]
        set next [$load getInst]
        if {[is_scan_flop $next]} {
            return [expr {[[$load getMTerm] getName] eq "D" ? $next : ""}]
        }
        set outputs [lmap iterm [$next getITerms] {
            expr {[$iterm isOutputSignal] ? $iterm : [continue]}
        }]
        if {[llength $outputs] != 1} {
            return ""
        }
        set net [[lindex $outputs 0] getNet]
    }
    return ""
}

# Whether a foreign source reaches a net through at most depth gates
proc foreign_cone {net clocks clock_of depth} {
    if {[foreign_source $net $clocks $clock_of]} {
        return 1
    }
    set driver [driver_of $net]
    if {$depth == 0 || [is_scan_flop [$driver getInst]]} {
        return 0
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [foreign_cone [$iterm getNet] $clocks $clock_of [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# A first stage takes a foreign signal at D, through at most three gates,
# and feeds a single flip-flop of its own clock. In every chain it is
# followed by that flip-flop, so it never ends a chain and feeds nothing
# else.
set follower [dict create]
foreach inst $flops {
    set next [sole_follower $inst]
    if {$next eq ""} {
        continue
    }
    set clocks [dict get $clock_of [$inst getName]]
    if {[dict get $clock_of [$next getName]] ne $clocks} {
        continue
    }
    if {[foreign_cone [[$inst findITerm D] getNet] $clocks $clock_of 3]} {
        dict set follower [$inst getName] $next
    }
}
set followed [dict create]
dict for {first second} $follower {
    dict set followed [$second getName] 1
}

# ==============================================================
# Ordering
# ==============================================================

# A unit is a flip-flop, or a first stage with its follower, at the
# centre of its first flip-flop.
proc make_units {insts follower followed} {
    set units {}
    foreach inst $insts {
        set name [$inst getName]
        if {[dict exists $followed $name]} {
            continue
        }
        set members [list $inst]
        while {[dict exists $follower [[lindex $members end] getName]]} {
            lappend members [dict get $follower [[lindex $members end] getName]]
        }
        set box [$inst getBBox]
        lappend units [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                            [expr {([$box yMin] + [$box yMax]) / 2}] $members]
    }
    return $units
}

# Serpentine through bands of one column, upward or downward
proc serpentine {units upward} {
    if {[llength $units] == 0} {
        return {}
    }
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - $x0)}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $y0)}]
    set bands  [expr {max(1, round(sqrt([llength $units] * $height / (2.0 * $width))))}]
    set keyed {}
    foreach unit $units {
        set band [expr {min($bands - 1, int(($bands * ([lindex $unit 1] - $y0)) / $height))}]
        if {!$upward} {
            set band [expr {$bands - 1 - $band}]
        }
        set along [expr {$band % 2 ? -[lindex $unit 0] : [lindex $unit 0]}]
        lappend keyed [list $band $along $unit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Chains run up the west half of their strip and back down the east half,
# so that both ends lie near the south edge, where the scan pins are.
proc order_chain {units} {
    set sorted [lsort -real -index 0 $units]
    set half [expr {[llength $sorted] / 2}]
    return [concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] 1] \
                   [serpentine [lrange $sorted $half end] 0]]
}

proc unit_size {unit} {
    return [llength [lindex $unit 2]]
}

# Strips of nearly equal flip-flop count, west to east
proc split_strips {units count} {
    set remaining 0
    foreach unit $units {
        incr remaining [unit_size $unit]
    }
    set strips {}
    set strip {}
    set size 0
    foreach unit [lsort -real -index 0 $units] {
        set left [expr {$count - [llength $strips]}]
        set target [expr {double($remaining) / $left}]
        if {$size > 0 && $size + [unit_size $unit] / 2.0 > $target && $left > 1} {
            lappend strips $strip
            set remaining [expr {$remaining - $size}]
            set strip {}
            set size 0
        }
        lappend strip $unit
        incr size [unit_size $unit]
    }
    lappend strips $strip
    return $strips
}

# ==============================================================
# Stitching
# ==============================================================

proc output_net {block inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Removes the tie, and any buffers after it, that drove a net nothing
# reads any longer
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [signal_loads $net]] == 0} {
        set driver [driver_of $net]
        set next NULL
        if {$driver ne ""} {
            set inst [$driver getInst]
            set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $inputs] > 1} {
                error "scan_stitch.tcl: [$inst getName] drove a scan output and is neither a tie nor a buffer"
            }
            if {[llength $inputs] == 1} {
                set next [[lindex $inputs 0] getNet]
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

proc stitch {block index units} {
    set insts {}
    foreach unit $units {
        lappend insts {*}[lindex $unit 2]
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $insts {
        [$inst findITerm SCD] connect $net
        set net [output_net $block $inst]
    }

    # The scan output was tied low until now.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_dead_driver $old_net
    return $insts
}

set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
puts $report [format "%-6s %-9s %6s %10s  %s" chain clock flops length_um "first ... last"]

set chain_units [split_strips [make_units [dict get $domain clk_core] $follower $followed] $core_chains]
lappend chain_units [make_units [dict get $domain clk_reg] $follower $followed]
set clocks [concat [lrepeat $core_chains clk_core] clk_reg]

foreach units $chain_units clock $clocks index [lsearch -all $clocks *] {
    set ordered [order_chain $units]
    set length 0.0
    set previous ""
    foreach unit $ordered {
        if {$previous ne ""} {
            set length [expr {$length + abs([lindex $unit 0] - [lindex $previous 0]) + abs([lindex $unit 1] - [lindex $previous 1])}]
        }
        set previous $unit
    }
    set insts [stitch $block $index $ordered]
    puts $report [format "%-6d %-9s %6d %10.0f  %s ... %s" $index $clock [llength $insts] \
        [expr {$length / $dbu}] [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}
puts $report "\nFirst stages kept ahead of their follower: [dict size $follower]"
dict for {first second} $follower {
    puts $report "  $first -> [$second getName]"
}
close $report

set stitched 0
foreach iterm [$enable_net getITerms] {
    set scan_data [[$iterm getInst] findITerm SCD]
    if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL"} {
        incr stitched
    }
}
if {$stitched != [llength $flops]} {
    error "scan_stitch.tcl: $stitched of [llength $flops] scan flip-flops are on a chain"
}

puts "Scan stitch: [llength $flops] flip-flops in [llength $chain_units] chains, see 3_scan_chains.txt"
