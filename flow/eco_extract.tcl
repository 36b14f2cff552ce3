# EXTRACTION FOR THE ECO
# In a session of its own, because extract_parasitics changes the router's
# wires in the database (DRT-1010 on non-orthogonal wires followed when the
# router ran again in the same session).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef

# One copy for each corner, with sign-off's capacitance scale in its C_UNIT
# (1.12 at slow, 0.88 at fast; see layer_rc.tcl), so that the ECO times each
# corner as sign-off does.
set eco_cap_scale {slow 1.12 fast 0.88}
foreach corner $::env(CORNERS) {
    if {![dict exists $eco_cap_scale $corner]} {
        error "eco_extract.tcl: no capacitance scale for corner $corner"
    }
    set in [open $::env(RESULTS_DIR)/5_4_eco.spef r]
    set out [open $::env(RESULTS_DIR)/5_4_eco_$corner.spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
        if {!$scaled && [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            set line "*C_UNIT [dict get $eco_cap_scale $corner] PF"
            set scaled 1
        }
        puts $out $line
    }
    close $in
    close $out
    if {!$scaled} {
        error "eco_extract.tcl: no '*C_UNIT 1 PF' line in 5_4_eco.spef"
    }
    puts "ECO extraction: 5_4_eco_$corner.spef at [dict get $eco_cap_scale $corner] times the capacitance"
}
