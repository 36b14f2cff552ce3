# CONSTRAINTS WITH THE TREE
# Port delays count from the mean clock arrival at the registers, which the
# SDC can take only once the tree exists, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# TREE
source [file join [file dirname [info script]] clock_balance.tcl]
estimate_parasitics -placement
report_clock_latency -clocks {clk apb_pclk}

# SPARE FLOPS
# Kept from repair from here on, like the other spares (flow/spares.tcl).
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}

# SETUP AND HOLD
# Both corners are loaded, so hold is repaired at the fast corner and at the
# macro inputs at the slow one, where the SRAM's hold reaches 1.4 ns.
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns -max
report_tns -min
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 5
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
set delay_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        incr delay_cells
    }
}
puts "Clock tree repair: $delay_cells delay cells"
