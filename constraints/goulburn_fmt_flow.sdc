# The flow times the functional mode with scan_en and scan_mode free. Under
# case analysis the resizer leaves their nets unbuffered (a 256 ns slew was
# seen on scan_en) and the shift paths get no hold repair. The sign-off modes
# hold both by case analysis.
set scan_control_free 1
source constraints/goulburn_fmt_func.sdc

# SCAN CONTROL
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en scan_mode}]

# DESIGN RULES FOR THE REPAIR
# Tighter than the Liberty's 2.5 ns and 300 fF, for the flow's repair only.
# On the ECO layout of run 15 the worst setup paths ran through 0.9 to 1.5 ns
# slews on small drivers of long nets, which the Liberty's limit leaves
# alone, and the macro A_ADDR slew misses (0.705 ns against the macro's
# 0.595 ns) came from such a 1.3 ns slew one gate back. 2,190 pins were over
# 0.75 ns and 126 over 250 fF at the slow corner there.
set_max_transition 0.75 [current_design]
set_max_capacitance 0.25 [current_design]
