# LAYER PARASITICS BY CORNER
# Read by every stage in place of the platform's setRC.tcl
# (LAYER_PARASITICS_FILE). Sign-off extracts each corner from the same rules
# and scales capacitance by 1.12 at the slow corner and by 0.88 at the fast
# one (the C_UNIT of its SPEF files), with resistance unscaled. The estimates
# of placement, the clock tree and global routing are scaled alike here, so
# that repair sees the slow corner's wire load that sign-off will time. Run 12
# repaired against the nominal estimate: the flow's final report read
# -1.25 ns and sign-off -1.95 ns on the same layout.
#
# The platform's values are kept as the nominal ones. Its vias are taken at
# 2 ohm a cut; the technology LEF and the extraction give 20 ohm for Via1 to
# Via4, 4 ohm for TopVia1 and 2.2 ohm for TopVia2, used here.

set layer_rc_nominal {
    Metal1 {8.54576E-03 1e-10}
    Metal2 {2.53519E-03 1.69121E-04}
    Metal3 {1.54329E-03 1.82832E-04}
    Metal4 {6.31424E-04 1.66454E-04}
    Metal5 {6.84051E-04 8.57431E-05}
}
set wire_rc_nominal {
    -signal {2.07259E-03 1.73072E-04}
    -clock {2.48603E-03 1.44812E-04}
}
# The 128 MHz grade estimates clock wires at what routing gives them
# (CLOCK_WIRE_RC, nominal ohm and farad per um as above). The stock clock
# value has 3.6 times Metal5's resistance, where the trunk runs mostly on
# Metal5, so the tree was balanced against quarter taps that routed up to
# 0.34 ns earlier than estimated (run 40).
if {[info exists ::env(CLOCK_WIRE_RC)] && $::env(CLOCK_WIRE_RC) ne ""} {
    dict set wire_rc_nominal -clock $::env(CLOCK_WIRE_RC)
}
set via_resistance {
    Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3
    TopVia1 4.0E-3 TopVia2 2.2E-3
}
source [file join [file dirname [info script]] spef_scale.tcl]

set layer_rc_corners {}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    set layer_rc_corners $::env(CORNERS)
}
if {$layer_rc_corners eq ""} {
    error "layer_rc.tcl: CORNERS is not set, so no corner gets its scaled capacitance"
}
foreach corner $layer_rc_corners {
    if {![dict exists $::cap_scale_by_corner $corner]} {
        error "layer_rc.tcl: no capacitance scale for corner $corner"
    }
    set scale [dict get $::cap_scale_by_corner $corner]
    dict for {layer rc} $layer_rc_nominal {
        lassign $rc res cap
        set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
    }
    dict for {kind rc} $wire_rc_nominal {
        lassign $rc res cap
        set_wire_rc -corner $corner $kind -resistance $res -capacitance [expr {$cap * $scale}]
    }
    dict for {via res} $via_resistance {
        set_layer_rc -corner $corner -via $via -resistance $res
    }
}

# SCALED EXTRACTION
# The flow's extraction is nominal. The ECO and the final report time each
# corner from a copy with sign-off's scale in its C_UNIT line.
