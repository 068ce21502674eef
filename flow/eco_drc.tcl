# ==============================================================
# eco_drc.tcl  Routing DRC of the PDK deck, mapped to nets
# ==============================================================

# Deck tables that a detailed route can break. The second list holds one
# rule of each table, whose category must be in the merged report.
set ::eco_drc_tables {metal1 metaln via1 vian}
set ::eco_drc_witness {M1.b M2.b V1.b V2.b}

# Streams the block as it stands into folder, runs the deck's routing
# tables on it and writes markers.txt and nets.txt there. Returns the
# markers, each {rule cell x0 y0 x1 y1} in um, and a dictionary of the
# nets at them. It stops when a marker lies on no routed net, because
# only the router's wires can be fixed by routing again.
proc eco_drc_check {folder} {
    file delete -force $folder
    file mkdir $folder
    set start [clock seconds]

    # Layout of the block
    # The technology file names its LEF files relative to the DEF, so it
    # is written beside the DEF.
    set block [ord::get_db_block]
    set top [$block getName]
    write_def $folder/$top.def
    exec python3 $::env(UTILS_DIR)/generate_klayout_tech.py \
        --template $::env(KLAYOUT_TECH_FILE) \
        --output $folder/klayout.lyt \
        --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
        --reference-dir $folder \
        --map-files {*}[glob -nocomplain $::env(PLATFORM_DIR)/*map]
    set ::env(GDS_ALLOW_EMPTY) $::env(ECO_GDS_ALLOW_EMPTY)
    exec klayout -zz -rd design_name=$top -rd in_def=$folder/$top.def \
        -rd in_files=$::env(GDS_FILES) -rd seal_file= -rd layer_map= \
        -rd out_file=$folder/$top.gds -rd tech_file=$folder/klayout.lyt \
        -r $::env(UTILS_DIR)/def2stream.py > $folder/stream.log 2>@1

    # Routing tables of the deck
    # The runner exits with 1 on any marker, so its status is not used. A
    # table whose process fails leaves no category in the merged report.
    set deck $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
    set tables [concat {*}[lmap table $::eco_drc_tables {list --table $table}]]
    set workers [expr {min([llength $::eco_drc_tables], $::env(NUM_CORES))}]
    catch {
        exec python3 $deck --path $folder/$top.gds --topcell $top {*}$tables \
            --run_mode flat --mp $workers --density_thr 1 --run_dir $folder/deck \
            > $folder/deck.log 2>@1
    }
    set report [glob -nocomplain $folder/deck/*_full.lyrdb]
    if {[llength $report] != 1} {
        error "eco drc: no merged report in $folder/deck, see $folder/deck.log"
    }
    set file [open [lindex $report 0]]
    set text [read $file]
    close $file
    foreach rule $::eco_drc_witness {
        if {![regexp "<category>\\s*<name>'?[string map {. \\.} $rule]'?</name>" $text]} {
            error "eco drc: rule $rule missing from [lindex $report 0]"
        }
    }

    # Markers
    set markers {}
    foreach item [regexp -all -inline {<item>.*?</item>} $text] {
        if {![regexp {<category>'?([^<']+)'?</category>} $item -> rule]
                || ![regexp {<cell>([^<]*)</cell>} $item -> cell]
                || ![regexp {<values>(.*)</values>} $item -> values]} {
            error "eco drc: unread item in [lindex $report 0]: $item"
        }
        set xs {}
        set ys {}
        foreach value [regexp -all -inline {<value>[^<]*</value>} $values] {
            if {![regexp {^<value>(edge-pair|polygon|box|edge|path): } $value]} {
                error "eco drc: unread value of $rule: $value"
            }
            foreach {-> x y} [regexp -all -inline {(-?[0-9.]+),(-?[0-9.]+)} $value] {
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} {
            error "eco drc: marker of $rule without a place"
        }
        lappend markers [list $rule $cell \
            [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }

    set file [open $folder/markers.txt w]
    foreach marker $markers {
        puts $file [join $marker]
    }
    close $file

    # Nets at each marker
    set nets [eco_drc_nets $markers]
    set file [open $folder/nets.txt w]
    foreach name [lsort [dict keys $nets]] {
        puts $file $name
    }
    close $file
    puts "eco drc: [llength $markers] markers on [dict size $nets] nets\
        in [expr {[clock seconds] - $start}] s ($folder)"
    return [list $markers $nets]
}

# Signal and clock nets whose routing touches each marker on the marker's
# layers (Mn: Metaln; Vn: Vian and Metaln, which encloses it). A marker
# in a cell or macro, or one that touches no routed net, is an error.
proc eco_drc_nets {markers} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set top [$block getName]

    # Marker boxes in database units, edges included
    set boxes {}
    foreach marker $markers {
        lassign $marker rule cell x0 y0 x1 y1
        set layers {}
        if {$cell eq $top && [regexp {^([MV])([0-9]+)\.} $rule -> kind level]} {
            set layers [list Metal$level]
            if {$kind eq "V"} {
                lappend layers Via$level
            }
        }
        lappend boxes [list $layers {*}[lmap value [list $x0 $y0 $x1 $y1] {
            expr {round($value * $dbu)}
        }]]
    }

    # One pass over every routed shape
    set found [lrepeat [llength $markers] {}]
    if {[llength $markers] > 0} {
        foreach net [$block getNets] {
            if {[$net getSigType] ni {SIGNAL CLOCK} || [set wire [$net getWire]] eq "NULL"} {
                continue
            }
            foreach shape [eco_drc_shapes $wire] {
                lassign $shape layer sx0 sy0 sx1 sy1
                set index 0
                foreach box $boxes {
                    lassign $box layers x0 y0 x1 y1
                    if {$layer in $layers && $sx0 <= $x1 && $sx1 >= $x0
                            && $sy0 <= $y1 && $sy1 >= $y0
                            && $net ni [lindex $found $index]} {
                        lset found $index end+1 $net
                    }
                    incr index
                }
            }
        }
    }

    set nets [dict create]
    set lost 0
    foreach marker $markers marker_nets $found {
        lassign $marker rule cell x0 y0 x1 y1
        set place "$rule at ($x0, $y0) to ($x1, $y1) in $cell"
        if {[llength $marker_nets] == 0} {
            puts "eco drc: $place touches no routed net"
            incr lost
        }
        foreach net $marker_nets {
            puts "eco drc: $place on net [$net getName]"
            dict set nets [$net getName] $net
        }
    }
    if {$lost > 0} {
        error "eco drc: markers on no routed net: $lost"
    }
    return $nets
}

# Every wire, patch and via box of wire as {layer x0 y0 x1 y1}
proc eco_drc_shapes {wire} {
    set iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set shapes {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {![$shape isVia]} {
                lappend shapes [list [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }

            # A via shape gives only the bounds of all its layers, so the
            # origin is found from the via's own boxes.
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set via_boxes [$via getBoxes]
            set x [expr {[$shape xMin] - [tcl::mathfunc::min {*}[lmap box $via_boxes {$box xMin}]]}]
            set y [expr {[$shape yMin] - [tcl::mathfunc::min {*}[lmap box $via_boxes {$box yMin}]]}]
            foreach box $via_boxes {
                lappend shapes [list [[$box getTechLayer] getName] \
                    [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }
    odb::delete_dbWirePathItr $iterator
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    return $shapes
}
