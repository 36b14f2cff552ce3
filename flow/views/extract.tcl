foreach name {ODB SPEF_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "extract.tcl: $name is not set"
    }
}
file mkdir $::env(SPEF_DIR)/work
read_db $::env(ODB)

# EXTRACTION
# The platform's rules are nominal. Each corner's copy carries sign-off's
# capacitance scale in its C_UNIT (flow/spef_scale.tcl), as the ECO and the
# final report read them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set nominal $::env(SPEF_DIR)/work/nominal.spef
write_spef $nominal

source [file join [file dirname [info script]] .. spef_scale.tcl]
foreach {view corner} {slow slow typical typ fast fast} {
    write_corner_spef $nominal $corner $::env(SPEF_DIR)/goulburn_fmt_$view.spef
}
file delete $nominal
