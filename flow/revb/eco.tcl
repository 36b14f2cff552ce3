# FRAME STREAM REPAIR
# Slew, load, setup and hold are repaired on the frame stream nets at the
# revision's 4.4 ns budgets, with the extracted parasitics of the routed
# pins (eco_extract.tcl). Nothing else of the base may change.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(REVB_SDC_FILE)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# EXTRACTED PARASITICS
# The placement estimate comes first, so that the nets which the repair
# adds are estimated rather than timed without wires.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
}
set frame_in [get_ports fs_tready]
set frame_out [get_ports {fs_tdata* fs_tvalid fs_tlast}]
proc frame_report {} {
    foreach corner $::env(CORNERS) {
        report_checks -path_delay max -corner $corner -from $::frame_in -format end
        report_checks -path_delay max -corner $corner -to $::frame_out -format end
        report_checks -path_delay min -corner $corner -from $::frame_in -format end
        report_checks -path_delay min -corner $corner -to $::frame_out -format end
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
frame_report

# FRAME STREAM NETS
# The nets from each output register through its port buffer to the pin,
# and from fs_tready through its buffers to the first loads. These nets and
# their buffers are all that the repair may change. Every other cell and
# net is dont_touch for the session, so flops, clock gates and the clock
# tree keep their base masters and places.
set block [ord::get_db_block]
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
proc toward_register {net} {
    lappend ::scope_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [is_buffer $inst]} {
            lappend ::scope_insts $inst
            toward_register [[$inst findITerm A] getNet]
        }
    }
}
proc toward_loads {net} {
    lappend ::scope_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            lappend ::scope_insts $inst
            toward_loads [[$inst findITerm X] getNet]
        }
    }
}
set ::scope_nets {}
set ::scope_insts {}
foreach bterm [$block getBTerms] {
    if {![string match fs_t* [$bterm getName]]} {
        continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        toward_register [$bterm getNet]
    } else {
        toward_loads [$bterm getNet]
    }
}
foreach net $::scope_nets {
    set in_scope([$net getName]) 1
}
foreach inst $::scope_insts {
    set in_scope([$inst getName]) 1
}
puts "revb eco.tcl: [llength $::scope_nets] frame stream nets and [llength $::scope_insts] buffers may change"

# Fill cells and supply nets stay free, since the legalization below
# clears fill.
set held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    if {![info exists in_scope([$inst getName])] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![info exists in_scope([$net getName])] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}

# Each net's pins, and each cell's master and place, before the repair
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        set pins_before([$net getName]) [net_pins $net]
    }
}

# REPAIR
# The margins stand for the wires that the router draws again, as in the
# base's ECO, and ECO_DESIGN_MARGIN and ECO_SETUP_MARGIN set them here too.
# The timing repair runs only where a frame stream path is within its
# margin, because it also takes up the base's own setup misses, which it
# cannot mend here. Buffer removal stays off: on those paths it stopped with
# a segmentation fault in estimateSlewsAfterBufferRemoval.
set design_margin 20
set setup_margin 0.35
if {[info exists ::env(ECO_DESIGN_MARGIN)]} {
    set design_margin $::env(ECO_DESIGN_MARGIN)
}
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    set setup_margin $::env(ECO_SETUP_MARGIN)
}
proc frame_slack {delay} {
    set worst ""
    foreach port [concat $::frame_in $::frame_out] {
        set slack [get_property $port slack_$delay]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "revb eco.tcl: no timed path at the frame stream ports"
    }
    return $worst
}

global_route -start_incremental
repair_design -slew_margin $design_margin -cap_margin $design_margin -match_cell_footprint -verbose
set setup_slack [frame_slack max]
set hold_slack [frame_slack min]
puts [format "revb eco.tcl: frame stream slack %.3f ns setup, %.3f ns hold" $setup_slack $hold_slack]
if {$setup_slack < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint \
        -skip_buffer_removal -verbose
}
if {$hold_slack < $::env(HOLD_SLACK_MARGIN)} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
}

frame_report

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        set is_changed($name) 1
    }
}
puts "revb eco.tcl: [llength $changed] cells added or resized"

# LEGALIZATION
# Fill cells give way only around the new and resized cells, and every
# unchanged cell is LOCKED, so that the placer moves only those
# (flow/revb/room.tcl).
source [file join [file dirname [info script]] room.tcl]
if {[llength $changed]} {
    puts "revb eco.tcl: [revb_clear_fill $changed 30000] fill cells cleared"
    set locked [revb_lock_placed $changed]
    detailed_placement
    revb_unlock $locked
    check_placement -verbose
}

# REROUTE
# Every net whose pins changed, and every net of a cell that is new,
# resized or moved, loses its wires, so that the router takes it again.
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set moved 0
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[info exists before([$inst getName])] && $before([$inst getName]) eq $now} {
        continue
    }
    if {[info exists before([$inst getName])] && [lrange $before([$inst getName]) 1 2] ne [lrange $now 1 2]} {
        incr moved
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
puts "revb eco.tcl: $moved cells moved"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "revb eco.tcl: [dict size $touched] nets rerouted"
global_route -end_incremental

if {[dict size $touched]} {
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
    if {[env_var_exists_and_non_empty OR_SEED]} {
        lappend route_args -or_seed $::env(OR_SEED)
    }
    detailed_route {*}$route_args
    revb_repair_antennas [dict values $touched] 10000 $route_args REVB_ANTENNA_FILLER_
    check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
}

# FILL
# New fill cells take a prefix of their own, so that the base's keep their
# names.
if {[llength $changed]} {
    filler_placement -prefix REVB_FILLER_ $::env(FILL_CELLS)
    check_placement
}
global_connect

foreach object $held {
    $object setDoNotTouch 0
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
