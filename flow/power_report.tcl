# POWER AT A STAGE
# Typical corner, wires estimated from placement or from the global routes.
# Pin activity comes from a sign-off run's sustained workload, matched by
# instance and pin name, with the clock tree's own cells left to the clock's
# rate. Pins that match nothing keep the tool's default activity, so the
# figure is an estimate.
define_corners typ
read_liberty -corner typ $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(POWER_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set ::env(CORNERS) typ
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if {[string match *grt* [file tail $::env(POWER_ODB)]]} {
    read_guides $::env(POWER_GUIDES)
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ACTIVITY
namespace eval ::so {}
set annotated 0
set activity [open $::env(POWER_ACTIVITY) r]
while {[gets $activity line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}} $line -> name rate duty] &&
        ![regexp {^clk(buf|load|_balance|_trunk|_tap|_memory)} $name]} {
        set ::so::activity([string map {\\ {}} $name]) [list $rate $duty]
    }
}
close $activity
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_pin_activity $pin {*}$::so::activity($name)
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_input_port_activity $port {*}$::so::activity($name)
    }
}
puts "Power: $annotated pins annotated from [file tail $::env(POWER_ACTIVITY)]"
report_power

# CLOCK TREE CELLS
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[string match clk* $name]} {
        regsub {_?[0-9].*} $name {} group
    } elseif {[string match sg13g2_*df* $cell]} {
        set group flops
    } elseif {$cell eq "sg13g2_slgcp_1"} {
        set group gates
    } else {
        continue
    }
    set key "$group $cell"
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    if {![info exists count($key)]} {
        set count($key) 0
        set power($key) 0.0
    }
    incr count($key)
    set power($key) [expr {$power($key) + $total}]
}
foreach key [lsort [array names count]] {
    puts [format "Power: %-36s %6d cells %7.3f mW" $key $count($key) [expr {$power($key) * 1e3}]]
}
