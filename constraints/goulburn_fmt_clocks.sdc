# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
