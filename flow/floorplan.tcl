# OUTLINE FROM THE SYNTHESIZED AREA
# Every flop is counted at the area of its scan twin, since scan_replace.tcl
# swaps them right after this step. Buffers from ABC are left out because the
# floorplan step removes them, and tie cells are counted once per load.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^sg13g2_buf_} $name]} {
        continue
    }
    # The floorplan step gives every load of a tie cell its own tie.
    if {[regexp {^sg13g2_tie} $name]} {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [llength [[$iterm getNet] getITerms]]
                incr loads -1
            }
        }
        set area [expr {$area * max(1, $loads)}]
    }
    if {[regsub {^sg13g2_df} $name sg13g2_sdf scan_name]} {
        set scan_master [[ord::get_db] findMaster $scan_name]
        set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
    }
    set cell_area [expr {$cell_area + $area}]
}

set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Height in whole rows, width in whole sites, both rounded up.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {[$site getHeight] / 1e3}]
set site_width [expr {[$site getWidth] / 1e3}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# The margin is rounded up to whole sites and rows, so that the rows and the
# track grid, which both start at the die origin, line up.
set margin_x [expr {ceil($::env(FLOORPLAN_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(FLOORPLAN_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Outline: cells %.0f um2 with scan flops, macros %.0f um2" $cell_area $macro_area]
puts [format "Outline: core %.2f x %.2f um at %.0f%%, die %s" \
    $core_width $core_height [expr {100 * $utilization}] $::env(DIE_AREA)]
