foreach name {CORNER ODB SPEF SDC LIBERTY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "timing_model.tcl: $name is not set"
    }
}
set corner $::env(CORNER)

# LIBRARIES
# One corner a session. With several loaded, the fast model takes the slow
# corner's clock-to-output, which hides hold misses at the top. The standard
# cells are the platform's, as in the flow and at sign-off.
set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_1P_512x32_c2_bm_bist
set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_libs $corner]} {
    error "timing_model.tcl: unknown corner $corner, expected slow, typical or fast"
}
lassign [dict get $corner_libs $corner] stdcell sram_corner
read_liberty $stdcell_lib/$stdcell.lib
read_liberty $sram_lib/${sram}_$sram_corner.lib

# DESIGN AND PARASITICS
read_db $::env(ODB)
read_spef $::env(SPEF)
report_parasitic_annotation

# CONSTRAINTS
# Mode func without set_driving_cell, since the model would count the
# driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC)

report_clock_latency -include_internal_latency
puts "views: mean arrival of clk at $corner [format %.3f [mean_clock_arrival clk]] ns"
puts "views: mean arrival of apb_pclk at $corner [format %.3f [mean_clock_arrival apb_pclk]] ns"

# MODEL
write_timing_model -library_name goulburn_fmt_$corner -cell_name goulburn_fmt $::env(LIBERTY)
