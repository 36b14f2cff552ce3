# ANTENNAS
# Repaired here with a margin, so that the wires that detailed routing moves
# do not bring the ratios back over the rule.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
