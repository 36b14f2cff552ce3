foreach name {ODB SPEF_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "extract.tcl: $name is not set"
    }
}
file mkdir $::env(SPEF_DIR)/work
read_db $::env(ODB)

# EXTRACTION
# The platform's rules are nominal. Each corner's copy carries sign-off's
# capacitance scale in its C_UNIT (1.12 at slow, 0.88 at fast), with
# resistance unscaled, as flow/eco_extract.tcl writes them for the ECO.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set nominal $::env(SPEF_DIR)/work/nominal.spef
write_spef $nominal

set cap_scale {slow 1.12 typical 1 fast 0.88}
dict for {corner scale} $cap_scale {
    set in [open $nominal r]
    set out [open $::env(SPEF_DIR)/goulburn_fmt_$corner.spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
        if {!$scaled && [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            set line "*C_UNIT $scale PF"
            set scaled 1
        }
        puts $out $line
    }
    close $in
    close $out
    if {!$scaled} {
        error "extract.tcl: no '*C_UNIT 1 PF' line in $nominal"
    }
    puts "views: goulburn_fmt_$corner.spef at $scale times the capacitance"
}
file delete $nominal
