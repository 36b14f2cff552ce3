# REORDER MEMORY ARRAY
# Bank N = buffer * 4 + column. Buffer 1 is the lower row, flush with the
# south core edge and mirrored so its pins face north. Buffer 0 is the upper
# row, unmirrored with its pins facing south. All pins face the inner channel.
# Columns 0 and 1 (stream A) lie under the west half of the north edge,
# columns 2 and 3 (stream B) under the east half.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1e3}]
set core_bottom [expr {[$core yMin] / 1e3}]
set core_width [expr {([$core xMax] - [$core xMin]) / 1e3}]

set channel 70.0          ;# between the rows
set column_gap 60.0       ;# between columns
set array_start 0.26      ;# west end of the array, as a share of the core width

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    error "macros.tcl: found [llength $macros] reorder memory macros, not 8"
}

set master [[lindex $macros 0] getMaster]
set macro_width [expr {[$master getWidth] / 1e3}]
set macro_height [expr {[$master getHeight] / 1e3}]
set row_height 3.78
set site_width 0.48
set array_left [expr {$core_left + round($array_start * $core_width / $site_width) * $site_width}]
set upper_bottom [expr {$core_bottom + ceil(($macro_height + $channel) / $row_height) * $row_height}]

foreach inst $macros {
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "macros.tcl: no bank number in [$inst getName]"
    }
    set buffer [expr {$bank / 4}]
    set column [expr {$bank % 4}]
    set x [expr {$array_left + $column * round(($macro_width + $column_gap) / $site_width) * $site_width}]
    if {$buffer == 0} {
        place_macro -macro_name [$inst getName] -location [list $x $upper_bottom] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MX
    }
    puts [format "Macro: bank %d at (%.2f, %.2f) %s" $bank $x \
        [expr {$buffer == 0 ? $upper_bottom : $core_bottom}] [expr {$buffer == 0 ? "R0" : "MX"}]]
}
