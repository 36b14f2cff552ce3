# LEAF BALANCING
# The tree builder balances each net that it is given, but not the taps,
# the clock gates' branches and the macros against each other. Every leaf
# whose sinks arrive more than CLOCK_SPREAD before the latest sink of its
# clock gets one more buffer ahead of its driver, round by round, until none
# is left. The memory branch is built late on purpose, so the macros' A_CLK,
# on the shallow part of that branch, rise with the earliest leaves, ahead
# of their capture registers.
set block [ord::get_db_block]
set ::balance_master [[ord::get_db] findMaster sg13g2_buf_4]
set ::balance_count 0

proc delay_leaf {driver} {
    set block [ord::get_db_block]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        set input [$driver findITerm A]
    } elseif {$master eq "sg13g2_slgcp_1"} {
        set input [$driver findITerm CLK]
    } else {
        return 0
    }
    set name clk_balance_$::balance_count
    set buffer [odb::dbInst_create $block $::balance_master $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$buffer findITerm X] connect $net
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr ::balance_count
    return 1
}

for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set inserted 0
    foreach clock {clk apb_pclk} {
        set delayed 0
        array unset leaf_arrival
        set latest 0.0
        foreach pin [all_registers -clock $clock -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} {
                continue
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                continue
            }
            set key [$driver getName]
            set leaf_driver($key) $driver
            if {![info exists leaf_arrival($key)] || $arrival > $leaf_arrival($key)} {
                set leaf_arrival($key) $arrival
            }
            set latest [expr {max($latest, $arrival)}]
        }
        set floor [expr {$latest - $::env(CLOCK_SPREAD)}]
        foreach key [array names leaf_arrival] {
            if {$leaf_arrival($key) < $floor} {
                incr delayed [delay_leaf $leaf_driver($key)]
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
