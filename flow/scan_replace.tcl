# SCAN FLOPS
# Every flop is rebuilt as its scan twin (sg13g2_dfrbpq_1 becomes
# sg13g2_sdfrbpq_1 and so on) under the same name. odb's swapMaster refuses
# masters with more pins, and the DFT tool's scan_replace crashes on this kit
# once the power grid exists. SCD stays open until scan_stitch.tcl.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0

foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^sg13g2_df} $name sg13g2_sdf scan_name]} {
        continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan_replace.tcl: no scan twin for $name"
    }
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr replaced
}

puts "Scan: $replaced flops replaced by scan flops"

# CAPTURE REGISTERS
# Each macro's capture registers drive the read data up to about 900 um along
# the inner channel to the beat register's select. Extracted, those nets came
# to 378 fF (run 19) and 400 fF (run 23) against the 300 fF that
# sg13g2_sdfrbpq_1 allows, far above the estimates that the repair works
# from, so they are built at twice the drive.
set capture_master [$db findMaster sg13g2_sdfrbpq_2]
set captures 0
foreach inst [$block getInsts] {
    if {[string match {u_reorder_mem.g_bank*.capture*} [$inst getName]] &&
        [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        $inst swapMaster $capture_master
        incr captures
    }
}
if {$captures != 256} {
    error "scan_replace.tcl: $captures capture registers found, not 256"
}
puts "Scan: $captures capture registers at sg13g2_sdfrbpq_2"
