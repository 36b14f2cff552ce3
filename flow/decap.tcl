# DECOUPLING CAPACITANCE
# Decap cells go in before detailed routing, where they stay clean of the
# kit's Metal1 rules (as fill after routing they break M1.b). The target is
# ten times the clock network's switched capacitance (about 50 pF on the
# redesigned tree), placed where the static drop is highest. Each cell's
# capacitance is its gate area times the 15.4 fF/um2 of the kit's 2.24 nm
# low-voltage oxide.
set_pdnsim_net_voltage -net VDD -voltage 1.2
analyze_power_grid -net VDD
insert_decap -target_cap $::env(DECAP_TARGET_PF) -cells {sg13g2_decap_8 0.0437 sg13g2_decap_4 0.0219}
global_connect

set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        incr decaps
    }
}
puts "Decap cells: $decaps"
