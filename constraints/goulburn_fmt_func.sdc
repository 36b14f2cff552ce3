# The 128 MHz grade sets grade_clk_period and sources this file
if {[info exists grade_clk_period]} {
    set clk_period $grade_clk_period
} else {
    set clk_period 8.3333
}
set apb_period 20.0
source constraints/goulburn_fmt_clocks.sdc

# MODE
if {![info exists scan_control_free]} {
    set_case_analysis 0 [get_ports scan_mode]   ;# reset synchronizers in use
    set_case_analysis 0 [get_ports scan_en]     ;# flops capture D, clock gates follow their enables
}

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_pclk]

# FILTER BANK
set filter_bank [get_ports {pfb_a_* pfb_b_*}]
set_input_delay {*}$core_clock -max 3.6 $filter_bank
set_input_delay {*}$core_clock -min 0.0 $filter_bank

# TIMING NEIGHBOR
set_input_delay {*}$core_clock -max 4.0 [get_ports tim_pps]
set_input_delay {*}$core_clock -min 0.0 [get_ports tim_pps]

# FRAME STREAM
set frame_out [get_ports {fs_tdata* fs_tvalid fs_tlast}]
set_input_delay {*}$core_clock -max 3.2 [get_ports fs_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports fs_tready]
set_output_delay {*}$core_clock -max 3.2 $frame_out
set_output_delay {*}$core_clock -min 0.0 $frame_out

# APB
set apb_in [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 8.0 $apb_in
set_input_delay {*}$apb_clock -min 0.0 $apb_in
set_output_delay {*}$apb_clock -max 8.0 $apb_out
set_output_delay {*}$apb_clock -min 0.0 $apb_out

# SCAN
# Shift-mode budgets are 10 ns of the tester's 40 ns. Here the ports are only
# an observation and a deselected scan input, and are held to the same quarter
# of the core period. Chain 0 starts on the APB-domain flops, so scan_in[0] is
# timed on apb_pclk.
set scan_budget [expr {0.25 * $clk_period}]
set scan_core_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}$apb_clock -max [expr {0.25 * $apb_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[0]}]
set_input_delay {*}$core_clock -max $scan_budget $scan_core_in
set_input_delay {*}$core_clock -min 0.0 $scan_core_in
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# EXCEPTIONS
set bridge_into_core [get_clocks clk]
set bridge_into_apb [get_clocks apb_pclk]
source constraints/goulburn_fmt_crossings.sdc

# SCAN CROSSING
# Scan enable is low in func, so no scan data pin is read. The chain's step
# from one clock to the other, through its lockup latch, is timed in shift.
# Here it is bounded to one period of the receiving clock.
foreach {launch capture period} [list apb_pclk clk $clk_period clk apb_pclk $apb_period] {
    set scan_data [get_pins -quiet -of_objects [all_registers -clock $capture] -filter "lib_pin_name == SCD"]
    if {[llength $scan_data] > 0} {
        # Bound on the chain's step between the clocks, for mode func only.
        set_max_delay $period -ignore_clock_latency -from [get_clocks $launch] -to $scan_data
        # Hold of the same step is timed in shift, where the chain is read.
        set_false_path -hold -from [get_clocks $launch] -to $scan_data
    }
}
