# One flop moved by ten sites and another at the next drive strength
foreach file $::env(FLOW_LIBERTY) {
    read_liberty $file
}
set register_masters {}
foreach cell [get_lib_cells */*] {
    foreach port [get_lib_pins -quiet */[get_name $cell]/*] {
        # Edge-triggered only: the lockup latch clocks on GATE_N
        if {[get_property $port is_register_clock] && [get_name $port] eq "CLK"} {
            lappend register_masters [get_name $cell]
        }
    }
}

read_db $::env(REVISION_ODB)
set block [ord::get_db_block]
# The design's own flops: spare flops are dont_touch, which odb enforces on
# a change of master.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $register_masters && ![$inst isDoNotTouch]} {
        lappend flops [list [$inst getName] $inst]
    }
}
set flops [lsort -index 0 $flops]
if {[llength $flops] < 2} {
    error "make_frozen_case.tcl: fewer than two flops in $::env(REVISION_ODB)"
}

set moved [lindex $flops 0 1]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 4800}] $y
puts "moved [$moved getName] by 4.8 um"

set resized ""
foreach entry [lrange $flops 1 end] {
    set inst [lindex $entry 1]
    if {![regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> stem drive]} {
        continue
    }
    foreach larger {2 4 8} {
        set master [[ord::get_db] findMaster ${stem}_$larger]
        if {$larger > $drive && $master ne "NULL"} {
            set resized $inst
            break
        }
    }
    if {$resized ne ""} {
        break
    }
}
if {$resized eq ""} {
    error "make_frozen_case.tcl: no flop with a larger drive strength"
}
set before [[$resized getMaster] getName]
$resized swapMaster $master
puts "resized [$resized getName] from $before to [$master getName]"
write_db $::env(BAD_ODB)
