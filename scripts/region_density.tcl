# PLACEMENT DENSITY BY REGION
# Reads a placed database (env PLACED_ODB) and prints, for each region of the
# floorplan, the standard-cell area over the free area, so that the north band
# can be held to its 60% and the ends compared with the 52% overall.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1e3}]
set core_bottom [expr {[$core yMin] / 1e3}]
set core_right [expr {[$core xMax] / 1e3}]
set core_top [expr {[$core yMax] / 1e3}]

# MACRO ARRAY
set array_left $core_right
set array_right $core_left
set array_top $core_bottom
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] \
        [expr {[$box xMax] / 1e3}] [expr {[$box yMax] / 1e3}]]
    set array_left [expr {min($array_left, [$box xMin] / 1e3)}]
    set array_right [expr {max($array_right, [$box xMax] / 1e3)}]
    set array_top [expr {max($array_top, [$box yMax] / 1e3)}]
}
if {[llength $macros] != 8} {
    puts "FAIL: expected 8 macros, found [llength $macros]"
    exit 2
}

# REGIONS
# name x1 y1 x2 y2; the array region holds the inner channel and column gaps.
set regions [list \
    [list north_band $array_left $array_top $array_right $core_top] \
    [list macro_array $array_left $core_bottom $array_right $array_top] \
    [list west_end $core_left $core_bottom $array_left $core_top] \
    [list east_end_north [expr {$array_right}] [expr {($core_bottom + $core_top) / 2}] $core_right $core_top] \
    [list east_end_south [expr {$array_right}] $core_bottom $core_right [expr {($core_bottom + $core_top) / 2}]] \
    [list south_east_200 [expr {$core_right - 200}] $core_bottom $core_right [expr {$core_bottom + 200}]] \
    [list core $core_left $core_bottom $core_right $core_top]]

proc overlap {a1 a2 b1 b2} {
    return [expr {max(0.0, min($a2, $b2) - max($a1, $b1))}]
}

foreach region $regions {
    lassign $region name x1 y1 x2 y2
    set area [expr {($x2 - $x1) * ($y2 - $y1)}]
    set blocked 0.0
    foreach macro $macros {
        lassign $macro mx1 my1 mx2 my2
        set blocked [expr {$blocked + [overlap $x1 $x2 $mx1 $mx2] * [overlap $y1 $y2 $my1 $my2]}]
    }
    set cells($name) 0.0
    set count($name) 0
    set free($name) [expr {$area - $blocked}]
    set region_box($name) [list $x1 $y1 $x2 $y2]
}

# CELL AREA BY REGION, FILL AND TAPS LEFT OUT
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *TAP* [$master getType]]} {
        continue
    }
    set ibox [$inst getBBox]
    set cx [expr {([$ibox xMin] + [$ibox xMax]) / 2e3}]
    set cy [expr {([$ibox yMin] + [$ibox yMax]) / 2e3}]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    foreach region $regions {
        lassign $region name x1 y1 x2 y2
        if {$cx >= $x1 && $cx < $x2 && $cy >= $y1 && $cy < $y2} {
            set cells($name) [expr {$cells($name) + $area}]
            incr count($name)
        }
    }
}

puts [format "%-16s %9s %9s %9s %9s %12s %12s %8s" region x1 y1 x2 y2 cells "cell um2" density]
foreach region $regions {
    set name [lindex $region 0]
    lassign $region_box($name) x1 y1 x2 y2
    set density [expr {$free($name) > 0 ? 100.0 * $cells($name) / $free($name) : 0.0}]
    puts [format "%-16s %9.0f %9.0f %9.0f %9.0f %12d %12.0f %7.1f%%" $name $x1 $y1 $x2 $y2 \
        $count($name) $cells($name) $density]
}
