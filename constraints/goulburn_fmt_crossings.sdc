# BRIDGE CROSSING
# The APB bridge holds address, data and direction while its request and
# acknowledge pass through two-flop synchronizers, so these paths are
# asynchronous. A held value is used no earlier than two periods of the
# receiving clock after it changes, so each direction is bounded to two of
# those periods, data path only. Hold is not checked because the receiving
# side samples only after the handshake.
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency \
    -from [get_clocks apb_pclk] -to $bridge_into_core
set_false_path -hold -from [get_clocks apb_pclk] -to $bridge_into_core
set_max_delay [expr {2 * $apb_period}] -ignore_clock_latency \
    -from [get_clocks clk] -to $bridge_into_apb
set_false_path -hold -from [get_clocks clk] -to $bridge_into_apb

# ASYNCHRONOUS RESETS
# rst_n and apb_presetn are asserted asynchronously and released through
# fmt_reset_sync, or directly by the tester in scan mode. The bound keeps the
# reset tree within one period of its clock, and hold has no meaning here.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]
