# UNIT PLACEMENT
# Flat synthesis keeps the hierarchical names of registers and instantiated
# cells only, so each unit is located by those. The extent runs from the 5th
# to the 95th percentile, so that a few outliers do not hide where it lies.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![regexp {^(u_[a-z_]+)[.]} [$inst getName] -> unit]} {
        continue
    }
    set box [$inst getBBox]
    lappend unit_x($unit) [expr {([$box xMin] + [$box xMax]) / 2e3}]
    lappend unit_y($unit) [expr {([$box yMin] + [$box yMax]) / 2e3}]
}

set report [open $::env(REPORTS_DIR)/units.rpt w]
puts $report [format "%-20s %6s %15s   %s" unit cells "centre (um)" "extent x1 y1 x2 y2 (um)"]
foreach unit [lsort [array names unit_x]] {
    set count [llength $unit_x($unit)]
    set xs [lsort -real $unit_x($unit)]
    set ys [lsort -real $unit_y($unit)]
    set low [expr {int(0.05 * ($count - 1))}]
    set high [expr {int(0.95 * ($count - 1))}]
    puts $report [format "%-20s %6d %7.0f %7.0f   %7.0f %7.0f %7.0f %7.0f" $unit $count \
        [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
        [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}
close $report
