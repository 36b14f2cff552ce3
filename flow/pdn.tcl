# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps run north to south over the whole core and are the block's
# supply pins. TopMetal2 belongs to the chip and stays empty. The rails join
# TopMetal1 through via stacks. Metal5 straps over the cells, parallel to the
# rails, left pdngen with unconnected rail channels (PDN-0179), so Metal5
# carries supply only over the macros.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# REORDER MEMORY MACROS
# The macros' supply pins run north to south on Metal4. Metal5 straps cross
# them every 20 um, close enough to reach the short VDD! pins at the pin edge.
define_pdn_grid -name memory -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist \
    -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid memory -layer Metal5 -width 2.2 -pitch 20.0 -offset 6.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
