# SPARE CELL PLAN
# A cluster stands at every point of a regular grid over the core that falls
# on standard-cell rows, that is outside the macros and their halo. Each
# holds SPARE_CELLS and the tie cells that hold their inputs low, at most
# eight inputs a tie (the kit's fanout limit).
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign $::env(SPARE_PITCH) pitch_x pitch_y
lassign $::env(SPARE_ORIGIN) origin_x origin_y
set spare_masters $::env(SPARE_CELLS)
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8
set halo 10.0

set ::spare_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::spare_macros [list [expr {[$box xMin] / 1e3 - $halo}] [expr {[$box yMin] / 1e3 - $halo}] \
            [expr {[$box xMax] / 1e3 + $halo}] [expr {[$box yMax] / 1e3 + $halo}]]
    }
}

proc on_macro {x y} {
    foreach box $::spare_macros {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            return 1
        }
    }
    return 0
}

set points {}
set core_left [expr {[$core xMin] / 1e3}]
set core_bottom [expr {[$core yMin] / 1e3}]
set core_right [expr {[$core xMax] / 1e3}]
set core_top [expr {[$core yMax] / 1e3}]
for {set row 0} {$origin_y + $row * $pitch_y < $core_top - 20.0} {incr row} {
    for {set column 0} {$origin_x + $column * $pitch_x < $core_right - 20.0} {incr column} {
        set x [expr {$origin_x + $column * $pitch_x}]
        set y [expr {$origin_y + $row * $pitch_y}]
        if {$x < $core_left + 20.0 || $y < $core_bottom + 20.0 || [on_macro $x $y]} {
            continue
        }
        lappend points [list $row $column $x $y]
    }
}

# CLUSTERS
# Cells go in three rows from the grid point, and detailed placement
# legalizes them with the rest. Their outputs stay open. A flop's clock,
# data, scan and reset pins are tied low too, so it is no sink of the tree
# and on no chain.
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / 1e3}]
set cluster_count 0
set cell_count 0
set tie_count 0
foreach point $points {
    lassign $point row column x y
    set prefix [format "spare_r%d_c%02d" $row $column]
    set placed_x $x
    set placed_y $y
    set cells_in_row 0
    set inputs {}
    set index 0
    foreach master_name $spare_masters {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master [format "%s_%s_%d" $prefix [string map {sg13g2_ ""} $master_name] $index]]
        $inst setLocation [expr {round($placed_x * 1e3)}] [expr {round($placed_y * 1e3)}]
        $inst setPlacementStatus PLACED
        set placed_x [expr {$placed_x + [$master getWidth] / 1e3 + 0.48}]
        incr cells_in_row
        if {$cells_in_row == 5} {
            set placed_x $x
            set placed_y [expr {$placed_y + $row_height}]
            set cells_in_row 0
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        incr index
        incr cell_count
    }
    set placed_y [expr {$placed_y + $row_height}]
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
        set tie_index [expr {$first / $tie_fanout}]
        set tie [odb::dbInst_create $block $tie_master [format "%s_tielo_%d" $prefix $tie_index]]
        $tie setLocation [expr {round(($x + $tie_index * 2.4) * 1e3)}] [expr {round($placed_y * 1e3)}]
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block [format "%s_tie_%d" $prefix $tie_index]]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
            $iterm connect $net
        }
        incr tie_count
    }
    incr cluster_count
}

# SUPPLIES
# The grid's connection rules live in the floorplan's session, so the new
# cells' supply pins are joined here by name.
set supplies [list VDD [$block findNet VDD] VSS [$block findNet VSS]]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    foreach {pin net} $supplies {
        [$inst findITerm $pin] connect $net
    }
}

# The logic spares and ties are kept from repair. The flops are marked after
# the clock tree (flow/clock_tree_repair.tcl), since the tree builder stops
# on a flop that it may not touch.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

puts "spares: $cluster_count clusters, $cell_count spare cells, $tie_count tie cells"
