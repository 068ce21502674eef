# ==============================================================
# scan_cells.tcl  Scan twins, buffers and ties of the kit
# ==============================================================

# The scan twin of a flip-flop is the kit cell named with an s before df
# that has every pin of the flip-flop and also SCD and SCE.
proc scan_twin {master} {
    if {![regsub {_df} [$master getName] {_sdf} twin_name]} {
        return ""
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
        return ""
    }
    foreach pin [concat SCD SCE [lmap mterm [$master getMTerms] {$mterm getName}]] {
        if {[$twin findMTerm $pin] eq "NULL"} {
            return ""
        }
    }
    return $twin
}

# Ties are the cells with one output and no input.
proc is_buffer_or_tie {master} {
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell ne "NULL" && $cell ne "" && [$cell is_buffer]} {
        return 1
    }
    set inputs  0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 0 && $outputs == 1}]
}
