# The flow times the functional mode with scan_en and scan_mode free. Under
# case analysis the resizer leaves their nets unbuffered (a 256 ns slew was
# seen on scan_en) and the shift paths get no hold repair. The sign-off modes
# hold both by case analysis.
set scan_control_free 1
set bridge_by_clock 1
source constraints/goulburn_fmt_func.sdc

# SCAN CONTROL
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en scan_mode}]
