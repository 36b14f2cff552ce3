# MACRO ADDRESS BUFFERS
# The macros allow 0.6 ns of slew on their inputs at the slow corner. Each
# address pin is driven by its bank's address select, an sg13g2_o21ai_1 that
# has no stronger size, so the pin follows the slew of the read address tree
# behind it (1.1 ns on run 19). That tree is within the standard cells' own
# limit and the select's net is short, so repair_design leaves both. Every
# address pin gets a buffer of its own beside it.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set address_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match A_ADDR* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        set buffer [odb::dbInst_create $block $buffer_master "macro_address_buffer_$address_buffers"]
        set buffered [odb::dbNet_create $block "macro_address_$address_buffers"]
        $iterm disconnect
        $iterm connect $buffered
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [$inst getBBox]
            set x [$box xMin]
            set y [$box yMin]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr address_buffers
    }
}
if {$address_buffers != 72} {
    error "place_repair.tcl: $address_buffers macro address pins buffered, not 72"
}
global_connect
puts "Macro address buffers: $address_buffers"

# SETUP REPAIR AFTER PLACEMENT
# The stock placement step repairs slew and load only. Setup is repaired here,
# before legalization, against the project's SDC as it stands, so that the
# placed figure is the one the clock tree step starts from.
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# LONG WIRES ON ONE-SIZE GATES
# Several gates of the kit have one size only (sg13g2_a221oi_1, a22oi_1,
# o21ai_1, nand3_1 and others). Release 1.1's worst path passed an
# a221oi_1 that drove 390 um of wire at 2.0 ns of slew after routing, under
# every slew and load limit and with setup slack above each repair's margin
# on the estimates, so nothing could size it and nothing buffered it. Each
# such gate that drives a net longer than MAX_WIRE_LENGTH gets a buffer
# beside it that takes all its loads. A length limit on every net instead
# put 736 more buffers into the inner channel and overflowed it at global
# route.
set one_size {a221oi a22oi mux4 nand3 nand3b nand4 o21ai xnor2 xor2}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set weak_buffers 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(\w+)_1$} [[$inst getMaster] getName] -> family] || [lsearch -exact $one_size $family] < 0} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach pin [$net getITerms] {
            lassign [$pin getAvgXY] found x y
            if {!$found} {
                lassign [[$pin getInst] getLocation] x y
            }
            lappend xs $x
            lappend ys $y
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set length [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
        if {$length <= $::env(MAX_WIRE_LENGTH)} {
            continue
        }
        lassign [$inst getLocation] x y
        set driver [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $driver] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name weak_driver_buffer -net_name weak_driver_net
        incr weak_buffers
    }
}
puts "One-size gates on long wires: $weak_buffers buffered"
estimate_parasitics -placement

repair_timing -setup -repair_tns $::env(PLACE_REPAIR_TNS) -verbose
