# EXTRACTION FOR THE ECO
# In a session of its own, because extract_parasitics changes the router's
# wires in the database (DRT-1010 on non-orthogonal wires followed when the
# router ran again in the same session).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef

# One copy for each corner at sign-off's capacitance scale (layer_rc.tcl),
# so that the ECO times each corner as sign-off does.
foreach corner $::env(CORNERS) {
    write_corner_spef $::env(RESULTS_DIR)/5_4_eco.spef $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
}
