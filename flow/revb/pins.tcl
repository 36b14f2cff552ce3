# FRAME STREAM PINS
# Revision B puts the framer under the east end, so the frame stream leaves
# the east edge for the eastern 600 um of the south edge. The pins are moved
# on the base's final database, and only their nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_base.odb 5_0_base.sdc
set ::clock_tree_built 1
read_sdc $::env(REVB_SDC_FILE)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_right [expr {[$die xMax] / 1e3}]
set core_right [expr {[$core xMax] / 1e3}]

# PORT REGISTERS
# Each pin takes the x of the register behind it (through the port buffer),
# and fs_tready the mean x of its first loads, so that the wires from the
# output slice and the FIFO control run south without crossing.
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
proc register_x {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                return [register_x [[$inst findITerm A] getNet]]
            }
            return [lindex [$inst getLocation] 0]
        }
    }
    error "revb pins.tcl: no driver on net [$net getName]"
}
proc load_x {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set found [concat $found [load_x [[$inst findITerm X] getNet]]]
        } else {
            lappend found [lindex [$inst getLocation] 0]
        }
    }
    return $found
}

set frame {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match fs_t* $name]} {
        continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        set x [register_x [$bterm getNet]]
    } else {
        set loads [load_x [$bterm getNet]]
        if {![llength $loads]} {
            error "revb pins.tcl: $name has no loads"
        }
        set x [expr {[tcl::mathop::+ {*}$loads] / double([llength $loads])}]
    }
    lappend frame [list $name $x]
}
if {[llength $frame] != 67} {
    error "revb pins.tcl: [llength $frame] frame stream ports, 67 expected"
}
set frame [lsort -real -index 1 [lsort -dictionary -index 0 $frame]]

# SOUTH EDGE
# Metal2 on the 0.48 um grid, as pins.tcl places the base's south pins.
# The row starts 10 um inside the 600 um and ends 10 um short of the core
# edge.
set from [expr {$die_right - 590}]
set to [expr {$core_right - 10}]
set step [expr {($to - $from) / ([llength $frame] - 1.0)}]
set index 0
foreach entry $frame {
    set name [lindex $entry 0]
    set x [expr {round(($from + $index * $step) / 0.48) * 0.48}]
    puts [format "revb pin %-14s x %8.2f um (register at %8.2f um)" $name $x [expr {[lindex $entry 1] / 1e3}]]
    place_pin -pin_name $name -layer Metal2 -location [list $x 0.0] -pin_size {0.3 1.0} \
        -force_to_die_boundary
    incr index
}

# REROUTE
# The wires to the old pins go, and the router takes these nets again.
global_route -start_incremental
set rerouted 0
foreach entry $frame {
    set net [[$block findBTerm [lindex $entry 0]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "revb pins.tcl: $rerouted nets rerouted"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_1_revb_pins_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
# Antenna diodes need room on the filled database (flow/revb/room.tcl).
source [file join [file dirname [info script]] room.tcl]
set frame_nets {}
foreach entry $frame {
    lappend frame_nets [[$block findBTerm [lindex $entry 0]] getNet]
}
revb_repair_antennas $frame_nets 10000 $route_args REVB_PINS_FILLER_
check_antennas -report_file $::env(REPORTS_DIR)/5_1_revb_pins_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
