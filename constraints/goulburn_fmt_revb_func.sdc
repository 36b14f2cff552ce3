source constraints/goulburn_fmt_func.sdc

# FRAME STREAM
# Revision B leaves 4.4 ns of the period to the framer on either side, so
# the base's 3.2 ns delays are replaced. The minimum delays stay at 0 ns.
set_input_delay {*}$core_clock -max 4.4 [get_ports fs_tready]
set_output_delay {*}$core_clock -max 4.4 [get_ports {fs_tdata* fs_tvalid fs_tlast}]
