foreach name {ODB SPEF_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set (run as ODB=... SPEF_DIR=... openroad -exit scripts/extract_corners.tcl)"
    }
}
file mkdir $::env(SPEF_DIR)

read_db $::env(ODB)

# EXTRACTION
# The platform's rules are nominal only. The slow and fast corners scale them
# by the spread of the kit's min and max rule sets, about 12% on capacitance
# and 17% on resistance. adjust_rc scales what was extracted, so the fast
# factors undo the slow ones.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(SPEF_DIR)/typical.spef

adjust_rc -res_factor 1.17 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(SPEF_DIR)/slow.spef

adjust_rc -res_factor [expr {0.83 / 1.17}] -cc_factor [expr {0.88 / 1.12}] \
    -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(SPEF_DIR)/fast.spef
