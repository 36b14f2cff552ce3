# ROOM ON THE FILLED DATABASE
# Revision B starts from the base's final database, whose rows are full of
# fill cells. A cell that the ECO adds (a repair buffer or an antenna diode)
# finds no free site there: repair_antennas stopped with DPL-0036 on one
# diode in run 28. These procedures clear fill cells around the cells that
# need room, hold every other cell LOCKED while the placer runs, and leave
# the gaps to filler_placement with a prefix of the caller's, so that the
# base's fill cells keep their names.

# Fill cells in the rows within reach (dbu) of each instance's box, and
# within reach of it in x, are removed. Returns how many.
proc revb_clear_fill {insts reach} {
    set fill_rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            dict lappend fill_rows [[$inst getBBox] yMin] $inst
        }
    }
    set cleared 0
    foreach inst $insts {
        set box [$inst getBBox]
        set left [expr {[$box xMin] - $reach}]
        set right [expr {[$box xMax] + $reach}]
        set bottom [expr {[$box yMin] - $reach}]
        set top [expr {[$box yMax] + $reach}]
        dict for {row fills} $fill_rows {
            if {$row < $bottom || $row >= $top} {
                continue
            }
            set kept {}
            foreach fill $fills {
                set fill_box [$fill getBBox]
                if {[$fill_box xMax] > $left && [$fill_box xMin] < $right} {
                    odb::dbInst_destroy $fill
                    incr cleared
                } else {
                    lappend kept $fill
                }
            }
            dict set fill_rows $row $kept
        }
    }
    return $cleared
}

# Every PLACED instance that is not in the list 'free' becomes LOCKED.
# Returns the locked instances for revb_unlock.
proc revb_lock_placed {free} {
    foreach inst $free {
        set is_free([$inst getName]) 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![info exists is_free([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc revb_unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# ANTENNA REPAIR
# A diode goes beside the gate input that the long wire reaches, so fill
# gives way within reach of every cell with an input on the given nets (the
# nets that were routed again). Every other cell is LOCKED, so that the
# diodes alone are placed, then the nets are routed once more and the gaps
# filled. Returns the number of fill cells cleared (0 when nothing was over).
proc revb_repair_antennas {nets reach route_args fill_prefix} {
    if {![check_antennas]} {
        return 0
    }
    set loads {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
    }
    set cleared [revb_clear_fill [lsort -unique $loads] $reach]
    puts "revb antennas: $cleared fill cells cleared beside [llength [lsort -unique $loads]] cells"
    set locked [revb_lock_placed {}]
    repair_antennas
    revb_unlock $locked
    detailed_route {*}$route_args
    filler_placement -prefix $fill_prefix $::env(FILL_CELLS)
    check_placement
    return $cleared
}
