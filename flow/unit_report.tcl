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

# PLACEMENT INPUTS
# The digests of the settings, constraints and RTL that this placement was
# made from, and of its cells, go into 3_place.inputs beside the database,
# and the floorplan check holds them against the current files. The stage
# has erased VERILOG_FILES and SDC_FILE by now, so make reads them from the
# settings again. A failure leaves no record, which the check reports.
proc input_path {path} {
    set root [pwd]/
    if {[string first $root $path] == 0} {
        return [string range $path [string length $root] end]
    }
    return $path
}
proc input_digest {path} {
    if {![file isfile $path]} {
        return missing
    }
    return [lindex [exec sha256sum $path] 0]
}
proc sdc_inputs {path} {
    set files [list $path]
    if {[file isfile $path]} {
        set channel [open $path]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
                lappend files {*}[sdc_inputs $sourced]
            }
        }
        close $channel
    }
    return $files
}

set record_file $::env(RESULTS_DIR)/3_place.inputs
file delete $record_file
set query "place-inputs:\n\t@echo \$(filter-out \$(lastword \$(MAKEFILE_LIST)),\$(MAKEFILE_LIST))\n\t@echo \$(SDC_FILE)\n\t@echo \$(VERILOG_FILES)\n"
if {[catch {
    set named [split [exec -ignorestderr make --no-print-directory -s -f $::env(DESIGN_CONFIG) -f - place-inputs \
        PROJECT_DIR=[pwd] << $query] "\n"]
    lassign $named configs sdc rtl
    set record {}
    foreach path $configs {
        lappend record "config [input_digest $path] [input_path $path]"
    }
    foreach path [lsort -unique [sdc_inputs $sdc]] {
        lappend record "sdc [input_digest $path] [input_path $path]"
    }
    foreach path $rtl {
        lappend record "rtl [input_digest $path] [input_path $path]"
    }
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set placement [lindex [exec sha256sum << [join [lsort $cells] "\n"]] 0]
    lappend record "placement $placement [llength $cells] cells"
    set channel [open $record_file.part w]
    puts $channel [join $record "\n"]
    close $channel
    file rename -force $record_file.part $record_file
} message]} {
    puts "unit_report: no record of the placement inputs: $message"
}
