# CORE CLOCK TRUNK
# clk enters at the middle of the north edge and its farthest sinks lie about
# 2,400 um away, too far for a tree of small buffers within the insertion
# limit. A trunk of sg13g2_buf_16 along the long axis splits it twice, into
# four taps at the centres of the quarters. The reorder memory gets a tap of
# its own in the inner channel, so that the macros' A_CLK, their capture
# registers and the address and data registers there hang on one branch. The
# tree builder then builds the leaves below the taps only, because any net
# that is not named in -clk_nets is left as it is.
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1e3}]
set core_right [expr {[$core xMax] / 1e3}]
set core_width [expr {$core_right - $core_left}]
set ::trunk_master [$db findMaster sg13g2_buf_16]

proc trunk_buffer {name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::trunk_master $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x * 1e3)}] [expr {round($y * 1e3)}]
    $inst setPlacementStatus PLACED
    return $output
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}]]
}

# Inner channel and macro rows
set lefts {}
set rights {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend lefts [expr {[$box xMin] / 1e3}]
    lappend rights [expr {[$box xMax] / 1e3}]
    if {[$inst getOrient] eq "MX"} {
        set channel_bottom [expr {[$box yMax] / 1e3}]
    } else {
        set channel_top [expr {[$box yMin] / 1e3}]
        set array_top [expr {[$box yMax] / 1e3}]
    }
}
set array_left [tcl::mathfunc::min {*}$lefts]
set array_right [tcl::mathfunc::max {*}$rights]

# TRUNK
# Just above the upper macro row, on the north band's southern edge.
set clock_net [[$block findBTerm clk] getNet]
set pin [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2e3}]
set trunk_y [expr {$array_top + 25.0}]
set root [trunk_buffer clk_trunk_root $pin_x [expr {[$core yMax] / 1e3 - 10.0}] $clock_net]

# The root buffer takes every sink off the port net below, so the port
# drives one pin.
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] ne [$block findInst clk_trunk_root]} {
        lappend sinks $iterm
    }
}

set halves {}
foreach {side share} {west 0.25 east 0.75} {
    lappend halves [trunk_buffer clk_trunk_$side [expr {$core_left + $share * $core_width}] $trunk_y $root]
}
set taps {}
foreach quarter {0 1 2 3} {
    set half [lindex $halves [expr {$quarter / 2}]]
    set x [expr {$core_left + ($quarter + 0.5) * $core_width / 4}]
    lappend taps [trunk_buffer clk_tap_$quarter $x $trunk_y $half]
}

# The memory branch lies much nearer the root than the quarters, so it gets
# extra stages on its way down to the channel to arrive with them. The tree
# builder puts the macros on a shallow part of the branch of their own, so
# A_CLK rises about 0.2 ns ahead of the capture registers at the slow corner.
# That is the only macro clock skew, and it leaves the read path from A_DOUT
# that much more time.
set memory_x [expr {($array_left + $array_right) / 2}]
set memory_y [expr {($channel_bottom + $channel_top) / 2}]
set memory_net $root
for {set stage 0} {$stage < $::env(CLOCK_MEMORY_STAGES)} {incr stage} {
    set memory_net [trunk_buffer clk_memory_stage_$stage $memory_x $trunk_y $memory_net]
}
set memory_tap [trunk_buffer clk_tap_memory $memory_x $memory_y $memory_net]

# CLOCK GATES AT THEIR FLOPS
# The placer leaves a gate at one end of its flops, which can span 1 mm (a
# corner-turn hold word), and the farthest gated flops then set the latest
# arrival of the whole tree. Each gate moves onto the flop nearest the middle
# of its flops' span, a legal spot in a row, before it takes a tap and before
# the tree builder sees its clock pin. The middle itself can lie on a macro.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set flops {}
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [centre [$iterm getInst]] x y
            lappend flops [list [$iterm getInst] $x $y]
            lappend xs $x
            lappend ys $y
        }
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set middle_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set middle_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    set nearest ""
    foreach flop $flops {
        lassign $flop flop_inst x y
        set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $flop_inst
            set nearest_distance $distance
        }
    }
    $inst setLocation {*}[$nearest getLocation]
}

# SINKS TO TAPS
# The read issue's marker registers sit in the channel but feed the beat
# register's selects at the east end, whose tap arrives about 0.7 ns before
# the memory branch. On the memory branch they launched that much late and
# set the worst setup paths (runs 19 and 23), so they stay on their quarter.
#
# With CLOCK_CHANNEL_TAPS, the clock gates of one corner-turn channel share
# the tap of their mean position. A channel whose gates straddle a quarter
# boundary otherwise copies its shift word into its hold word from one tap
# to the other, and those paths took most of the routed ECO's hold buffers
# (run 40).
set channel_x [dict create]
if {[info exists ::env(CLOCK_CHANNEL_TAPS)] && $::env(CLOCK_CHANNEL_TAPS)} {
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[regexp {^(u_corner_[ab]\.g_channel\\?\[\d+\\?\])\.u_\w+_gate\.u_cell$} [$inst getName] -> channel]} {
            dict lappend channel_x $channel [lindex [centre $inst] 0]
        }
    }
}
set counts [dict create]
foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [centre $inst] x y
    if {[regexp {^(u_corner_[ab]\.g_channel\\?\[\d+\\?\])\.u_\w+_gate\.u_cell$} [$inst getName] -> channel] &&
            [dict exists $channel_x $channel]} {
        set xs [dict get $channel_x $channel]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    }
    set quarter [expr {min(3, max(0, int(4 * ($x - $core_left) / $core_width)))}]
    set marker [expr {[string match {u_read_issue.mark_*} [$inst getName]] ||
        [string match {u_read_issue.issued_*} [$inst getName]]}]
    if {[[$inst getMaster] isBlock] ||
        (!$marker && $x > $array_left && $x < $array_right && $y > $channel_bottom && $y < $channel_top)} {
        set tap $memory_tap
    } else {
        set tap [lindex $taps $quarter]
    }
    $iterm disconnect
    $iterm connect $tap
    dict incr counts [$tap getName]
}
dict for {name count} $counts {
    puts "Clock trunk: $name drives $count sinks"
}

# GATED BRANCHES
# The tree builder gave each gated net three levels below its gate, so that
# the gated flops came 0.85 ns after the gate and the gate's enable lost that
# much setup against flops of the same arrival. Each gated net is built here
# instead: a buffer at the gate, which sg13g2_slgcp_1 is too weak to spread
# (1.2 ns of slew was seen), and a leaf buffer for every group of at most 8
# flops (the kit's fanout limit) along x. A gate with more than 8 leaves
# (the output FIFO's has 65) gets further levels of at most 8 between. The
# gate's buffer drives across its flops' span, up to 1 mm, and the leaves
# drive flops spread along it, so both are larger than an ungated leaf. They
# run only while the gate is open, so the size costs little.
set ::gated_buffers 0

# Moves the loads of net, along x, to new buffers of master, at most
# CTS_CLUSTER_SIZE to a buffer.
proc gated_level {net master} {
    set block [ord::get_db_block]
    set keyed {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend keyed [list [lindex [centre [$iterm getInst]] 0] $iterm]
        }
    }
    set loads [lsort -real -index 0 $keyed]
    set groups [expr {int(ceil([llength $loads] / double($::env(CTS_CLUSTER_SIZE))))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set name clk_gated_$::gated_buffers
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_clk]
        $output setSigType CLOCK
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set iterm [lindex $member 1]
            lassign [centre [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation [expr {round($sum_x / [llength $members] * 1e3)}] \
            [expr {round($sum_y / [llength $members] * 1e3)}]
        $buffer setPlacementStatus PLACED
        incr ::gated_buffers
    }
}

set leaf_master [$db findMaster $::env(CTS_GATED_LEAF_BUFFER)]
set gate_master [$db findMaster $::env(CTS_GATE_BUFFER)]
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    incr gates
    set gate_net [[$inst findITerm GCLK] getNet]
    lassign [centre $inst] x y
    set gated [trunk_buffer clk_gate_$gates $x $y $gate_net]
    set moved {}
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne [$block findInst clk_gate_$gates]} {
            lappend moved $iterm
        }
    }
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $gated
    }
    if {[llength $moved] <= $::env(CTS_CLUSTER_SIZE)} {
        [$block findInst clk_gate_$gates] swapMaster $leaf_master
        continue
    }
    [$block findInst clk_gate_$gates] swapMaster $gate_master
    gated_level $gated $leaf_master
    while {[llength [$gated getITerms]] > $::env(CTS_CLUSTER_SIZE) + 1} {
        gated_level $gated $gate_master
    }
}
puts "Clock trunk: $::gated_buffers buffers below the clock gates"

# LEAVES
set leaf_nets [concat $taps [list $memory_tap [[$block findBTerm apb_pclk] getNet]]]
set leaf_names {}
foreach net $leaf_nets {
    lappend leaf_names [$net getName]
}
puts "Clock trunk: [llength $leaf_names] nets left to the tree builder"

# CTS_ARGS replaces the flow's own arguments, so the cluster size, which the
# kit's fanout limit of 8 binds, and the buffer distance are repeated here.
# Left to infer them, the tree builder derates each buffer's load limit to 1%
# and so took sg13g2_buf_16 for every leaf and branch, which drove clusters
# of 8 flops at 40% of the block's power. The leaf, branch and root buffers
# are named instead. Its dummy loads are left out, since clock_balance.tcl
# balances the leaves. It counts the clock gates as macros and clusters them
# apart from the flops, by default across 833 um.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) \
    -tree_buf $::env(CTS_TREE_BUFFER) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -macro_clustering_max_diameter $::env(CTS_MACRO_DIAMETER) \
    -clk_nets [join $leaf_names " "]]
if {!$::env(CTS_DUMMY_LOADS)} {
    lappend ::env(CTS_ARGS) -dont_use_dummy_load
}
