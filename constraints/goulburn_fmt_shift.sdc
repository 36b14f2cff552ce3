# The tester drives both clock ports from one 25 MHz source in this mode, so
# the two clocks are timed together and the chain between them goes through
# a lockup latch.
set clk_period 40.0
set apb_period 40.0
source constraints/goulburn_fmt_clocks.sdc

# MODE
set_case_analysis 1 [get_ports scan_mode]   ;# tester drives the resets directly
set_case_analysis 1 [get_ports scan_en]     ;# flops shift SCD, clock gates held open

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_pclk]

# CORE PORTS
set core_in [get_ports {pfb_* tim_pps fs_tready rst_n scan_mode scan_en scan_in[1] scan_in[2]
    scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_out [get_ports {fs_tdata* fs_tvalid fs_tlast scan_out*}]
set_input_delay {*}$core_clock -max 10.0 $core_in
set_input_delay {*}$core_clock -min 0.0 $core_in
set_output_delay {*}$core_clock -max 10.0 $core_out
set_output_delay {*}$core_clock -min 0.0 $core_out

# APB PORTS
# Chain 0 starts on the APB-domain flops, so scan_in[0] is timed on apb_pclk.
set apb_in [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[0]}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 10.0 $apb_in
set_input_delay {*}$apb_clock -min 0.0 $apb_in
set_output_delay {*}$apb_clock -max 10.0 $apb_out
set_output_delay {*}$apb_clock -min 0.0 $apb_out

# EXCEPTIONS
# Scan enable deselects every functional D input while shifting, so only the
# bridge paths that end on a D pin keep the functional crossing exceptions.
# It also holds the register file's clock gates open through their test
# enable, so their GATE pins are not read either and join the D pins. The
# chain path through the lockup latch ends on a scan data pin and is timed
# in full.
set register_gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" u_regs.*]
if {[llength $register_gates] == 0} {
    error "shift: no clock gate of the register file found"
}
set bridge_into_core [concat \
    [get_pins -of_objects [all_registers -clock clk] -filter "lib_pin_name == D"] \
    [get_pins -of_objects $register_gates -filter "lib_pin_name == GATE"]]
set bridge_into_apb [get_pins -of_objects [all_registers -clock apb_pclk] -filter "lib_pin_name == D"]
source constraints/goulburn_fmt_crossings.sdc
