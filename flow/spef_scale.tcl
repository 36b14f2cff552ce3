# CAPACITANCE SCALE BY CORNER
# Sign-off extracts every corner from the nominal rules and scales
# capacitance by 1.12 at slow and 0.88 at fast, with resistance unscaled.
set ::cap_scale_by_corner {slow 1.12 fast 0.88 typ 1.0}

# A copy of a nominal SPEF whose C_UNIT carries the corner's scale
proc write_corner_spef {spef corner copy} {
    if {![dict exists $::cap_scale_by_corner $corner]} {
        error "spef_scale.tcl: no capacitance scale for corner $corner"
    }
    set scale [dict get $::cap_scale_by_corner $corner]
    set in [open $spef r]
    set out [open $copy w]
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
        error "spef_scale.tcl: no '*C_UNIT 1 PF' line in $spef"
    }
    puts "Scaled extraction: [file tail $copy] at $scale times the capacitance"
}
