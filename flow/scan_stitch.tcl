# ROUGH PLACEMENT
# The pins are placed with the floorplan, so the flow skips this stage's
# placement. The chains are ordered by location, which needs one.
global_placement -density $::env(PLACE_DENSITY) -overflow 0.3

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# DOMAINS
foreach inst [get_cells [all_registers -clock apb_pclk]] {
    set ::scan_domain([[sta::sta_to_db_inst $inst] getName]) apb_pclk
}
foreach inst [get_cells [all_registers -clock clk]] {
    set ::scan_domain([[sta::sta_to_db_inst $inst] getName]) clk
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}]]
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# A synchronizer's first stage takes its D from a flop of the other clock, or
# from a tie cell in a reset synchronizer.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_tie} $master]} {
            return 1
        }
        set name [$driver getName]
        if {[info exists ::scan_domain($name)] && $::scan_domain($name) ne $::scan_domain([$inst getName])} {
            return 1
        }
    }
    return 0
}

# Serpentine order over strips 40 um wide, west to east, one domain at a time.
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set strip [expr {int($x / 40.0)}]
        lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set apb_flops {}
set core_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {![info exists ::scan_domain($name)]} {
        error "scan_stitch.tcl: $name is clocked by neither clk nor apb_pclk"
    }
    if {$::scan_domain($name) eq "apb_pclk"} {
        lappend apb_flops $inst
    } else {
        lappend core_flops $inst
    }
}

# CHAINS
# The APB-domain flops open chain 0, so scan_in[0] is on apb_pclk in the SDC
# and chain 0 crosses to clk once, through a lockup latch.
set order [concat [serpentine $apb_flops] [serpentine $core_flops]]
set total [llength $order]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
if {[llength $apb_flops] >= $base} {
    error "scan_stitch.tcl: [llength $apb_flops] APB flops do not fit in chain 0"
}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # A chain must not end on a synchronizer's first stage, because scan_out
    # would then be a second load on it.
    set last [expr {$length - 1}]
    for {set index $last} {$index >= 0 && [first_stage [lindex $members $index]]} {incr index -1} {}
    if {$index < 0} {
        error "scan_stitch.tcl: chain $chain holds only first stages"
    }
    if {$index != $last} {
        set moved [lindex $members $index]
        set members [lreplace $members $index $index]
        lappend members $moved
    }
    set chains($chain) $members
}

# STITCHING
set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set gate_master [$db findMaster sg13g2_and2_1]
set scan_mode [[$block findBTerm scan_mode] getNet]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous ""
    foreach inst $chains($chain) {
        set scan_data [$inst findITerm SCD]
        if {$previous eq ""} {
            $scan_data connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
        } elseif {$::scan_domain([$previous getName]) ne $::scan_domain([$inst getName])} {
            # Lockup latch, open while the launching clock is low, so the
            # next domain samples data that changed half a period earlier.
            set latch_name "scan_lockup_$latches"
            set latch [odb::dbInst_create $block $latch_master $latch_name]
            set tie [odb::dbInst_create $block $tie_master "${latch_name}_tie"]
            set tie_net [odb::dbNet_create $block "${latch_name}_reset_n"]
            set latch_net [odb::dbNet_create $block "${latch_name}_q"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect [output_net $previous]
            [$latch findITerm Q] connect $latch_net
            $scan_data connect $latch_net
            lassign [location $previous] x y
            foreach cell [list $latch $tie] {
                $cell setLocation [expr {int($x * 1e3)}] [expr {int($y * 1e3)}]
                $cell setPlacementStatus PLACED
            }
            incr latches
        } else {
            $scan_data connect [output_net $previous]
        }
        set previous $inst
    }

    # The RTL ties scan_out low. The port now takes the last flop's output
    # through an AND with scan_mode, so that it stays 0 in functional mode,
    # where that flop can be unknown after reset. The tie and any buffer
    # behind the old net are swept below.
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    set gate_net [odb::dbNet_create $block "scan_out_gate_${chain}_x"]
    [$gate findITerm A] connect [output_net $previous]
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm X] connect $gate_net
    lassign [location $previous] x y
    $gate setLocation [expr {int($x * 1e3)}] [expr {int($y * 1e3)}]
    $gate setPlacementStatus PLACED
    set port [$block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    $port connect $gate_net
}
eliminate_dead_logic

# REPORT
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members $chains($chain)
    set line [format "chain %d: %d flops, first %s, last %s" $chain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    puts "Scan: $line"
    puts $report $line
}
puts $report "lockup latches: $latches"
close $report
puts "Scan: $total flops in $chain_count chains, $latches lockup latches"
