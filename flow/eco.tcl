# ROUTED DATABASE
# Setup and slew are repaired once more on the routed layout, with extracted
# parasitics. The estimate at global route read +0.10 ns, while the
# extracted layout missed by 1.25 ns with 53 slew misses, mostly long nets
# from the read issue logic in the inner channel to the frame packer.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# EXTRACTED PARASITICS
# Written by eco_extract.tcl, one file for each corner with sign-off's
# capacitance scale. The placement estimate comes first, so that the nets
# that the repair adds or changes are estimated (with layer_rc.tcl's scaled
# values) rather than timed without wires (EST-0027 in run 13).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
}
report_tns -max
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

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
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        set pins_before([$net getName]) [net_pins $net]
    }
}

# REPAIR
# The parasitics are sign-off's already, so the margins stand only for the
# wires that the router draws again for the nets that the repair changes.
# ECO_DESIGN_MARGIN and ECO_SETUP_MARGIN set them for a further round on an
# already repaired database.
set design_margin 20
set setup_margin 0.1
if {[info exists ::env(ECO_DESIGN_MARGIN)]} {
    set design_margin $::env(ECO_DESIGN_MARGIN)
}
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    set setup_margin $::env(ECO_SETUP_MARGIN)
}
global_route -start_incremental
repair_design -slew_margin $design_margin -cap_margin $design_margin -match_cell_footprint -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
detailed_placement
check_placement -verbose

# Every net whose pins changed (pin swaps included), and every net of a
# cell that is new, resized or moved, loses its wires, so that the router
# takes it again.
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
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[info exists before([$inst getName])] && $before([$inst getName]) eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental

# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
