# LEAF BALANCING
# The tree builder balances each net that it is given, but not the taps,
# the clock gates' branches and the macros against each other. Every leaf
# net whose sinks arrive more than CLOCK_SPREAD before the latest sink of
# its clock is delayed by one small buffer, round by round, until none is
# left. A net that drives only sinks gets the buffer ahead of its driver. A
# net that also drives other buffers keeps its driver, and its sinks move to
# a buffer of their own, so that no other leaf moves with them.
#
# The clock gates' own clock pins are left out: each gate's flops arrive
# about 0.5 ns after it, so a gate can never come within the spread of the
# latest sink, and delaying it only delays its flops again in the next
# round. The memory branch is built late on purpose, so the macros' A_CLK,
# on the shallow part of that branch, rise with the earliest leaves, ahead
# of their capture registers.
set block [ord::get_db_block]
set ::balance_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
set ::balance_count 0

proc balance_buffer {input x y} {
    set block [ord::get_db_block]
    set name clk_balance_$::balance_count
    set buffer [odb::dbInst_create $block $::balance_master $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    incr ::balance_count
    return $output
}

proc delay_net {net sinks} {
    set driver ""
    set drives_buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal] && [lsearch -exact $sinks $iterm] < 0} {
            set drives_buffers 1
        }
    }
    if {$driver eq ""} {
        return 0
    }

    # Ahead of a leaf driver
    set master [[[$driver getInst] getMaster] getName]
    if {!$drives_buffers} {
        if {[string match sg13g2_buf_* $master]} {
            set input [[$driver getInst] findITerm A]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set input [[$driver getInst] findITerm CLK]
        } else {
            return 0
        }
        lassign [[$driver getInst] getLocation] x y
        set delayed [balance_buffer [$input getNet] $x $y]
        $input disconnect
        $input connect $delayed
        return 1
    }

    # Sinks split off a branching net
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $sinks]
    set delayed [balance_buffer $net [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $delayed
    }
    return 1
}

for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set inserted 0
    foreach clock {clk apb_pclk} {
        set delayed 0
        set latest 0.0
        array unset net_arrival
        array unset net_sinks
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            set key [$net getName]
            set net_object($key) $net
            lappend net_sinks($key) $iterm
            if {![info exists net_arrival($key)] || $arrival > $net_arrival($key)} {
                set net_arrival($key) $arrival
            }
            set latest [expr {max($latest, $arrival)}]
        }
        set floor [expr {$latest - $::env(CLOCK_SPREAD)}]
        foreach key [array names net_arrival] {
            if {$net_arrival($key) < $floor} {
                incr delayed [delay_net $net_object($key) $net_sinks($key)]
            }
        }
        puts [format "Clock balance: round %d, %s latest %.3f ns, %d leaves delayed" \
            $round $clock $latest $delayed]
        incr inserted $delayed
    }
    if {$inserted == 0} {
        break
    }
}
puts "Clock balance: $::balance_count buffers"
