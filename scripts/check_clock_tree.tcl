proc argument {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set (run as CORNER=slow MODE=func ODB=... SPEF=... openroad -exit scripts/check_clock_tree.tcl)"
    }
    return $default
}

proc fail_to_run {message} {
    puts "VERDICT clock_tree FAIL: $message"
    exit 2
}

if {[catch {
    set corner [argument CORNER]
    set mode [argument MODE]
    set odb [argument ODB]
    set spef [argument SPEF]
    set sdc [argument SDC_STEM constraints/goulburn_fmt]_$mode.sdc
    set clock_names [argument CLOCKS "clk apb_pclk"]
} message]} {
    fail_to_run $message
}

# LIMITS
# A LIMITS file may lower these and add slew_max_ns, as the bad case in
# tests/cases/clock_tree does. SDC_STEM and CLOCKS serve a scratch design.
set latency_max_ns 2.7
set skew_max_ns 0.6
if {[info exists ::env(LIMITS)] && $::env(LIMITS) ne ""} {
    source $::env(LIMITS)
}

# LIBRARIES
# The platform's copy of the standard cells, which the flow and sign-off read.
set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_1P_512x32_c2_bm_bist
switch $corner {
    slow {
        set libs [list $stdcell_lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib/${sram}_slow_1p08V_125C.lib]
    }
    typical {
        set libs [list $stdcell_lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_lib/${sram}_typ_1p20V_25C.lib]
    }
    fast {
        set libs [list $stdcell_lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib/${sram}_fast_1p32V_m55C.lib]
    }
    default {
        fail_to_run "unknown corner $corner, expected slow, typical or fast"
    }
}
foreach path [concat $libs [list $odb $spef $sdc]] {
    if {![file readable $path]} {
        fail_to_run "cannot read $path"
    }
}

# DESIGN
foreach lib $libs {
    read_liberty $lib
}
if {[file extension $odb] eq ".def"} {
    set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
    read_lef $lef_dir/sg13g2_tech.lef
    read_lef $lef_dir/sg13g2_stdcell.lef
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef
    read_def $odb
} elseif {[catch {read_db $odb} message]} {
    fail_to_run "database $odb: $message"
}

# PARASITICS
# The SPEF names instances with its own divider, so it is read with that one.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
if {[catch {read_spef $spef} message]} {
    fail_to_run "SPEF $spef: $message"
}
sta::set_path_divider /

# CONSTRAINTS
# Every set_max_transition -clock_path is noted on its way to the timer, so
# the slew limit below is the SDC's own.
rename ::set_max_transition ::check_clock_tree_set_max_transition
proc ::set_max_transition {args} {
    set result [uplevel 1 [list ::check_clock_tree_set_max_transition {*}$args]]
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -not -regexp $args {^-}]
        set limit [lindex $values 0]
        foreach object [lrange $values 1 end] {
            foreach clock [get_clocks $object] {
                set name [get_name $clock]
                if {![info exists ::clock_slew_limit($name)] || $limit < $::clock_slew_limit($name)} {
                    set ::clock_slew_limit($name) $limit
                }
            }
        }
    }
    return $result
}
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
    fail_to_run "SDC $sdc: $message"
}

# CLOCK NETWORK
set tree_pins {}
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
        lappend tree_pins $pin
    }
}

set failed 0
foreach name $clock_names {
    set label "${name}_${corner}_$mode"
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        puts "VERDICT clock_tree_$label FAIL: no clock $name in $sdc"
        set failed 1
        continue
    }
    if {![$clock is_propagated]} {
        puts "VERDICT clock_tree_$label FAIL: $name is not propagated, so there is no tree to measure"
        set failed 1
        continue
    }
    set edge [lindex [$clock waveform] 0]

    # SINKS
    # Latency is the late arrival of the rising edge, derated as the SDC
    # says, and skew is the spread of those arrivals. Lockup latches close on
    # that edge too.
    set latest ""
    set earliest ""
    set sinks 0
    set unclocked 0
    foreach pin [all_registers -clock $name -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            incr unclocked
            continue
        }
        set arrival [expr {$arrival - $edge}]
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
        incr sinks
    }
    if {$sinks == 0} {
        puts "VERDICT clock_tree_$label FAIL: $name reaches no register or macro clock pin"
        set failed 1
        continue
    }
    set latency [lindex $latest 0]
    set skew [expr {$latency - [lindex $earliest 0]}]
    puts [format "FIGURE clock_latency_%s_ns %.3f" $label $latency]
    puts [format "FIGURE clock_skew_%s_ns %.3f" $label $skew]
    puts [format "%s: %d sinks, latest %.3f ns at %s, earliest %.3f ns at %s" $label $sinks \
        $latency [lindex $latest 1] [lindex $earliest 0] [lindex $earliest 1]]
    set misses {}
    if {$unclocked > 0} {
        lappend misses "$unclocked clock pins of $name without a rising arrival"
    }
    if {$latency > $latency_max_ns} {
        lappend misses [format "latency %.3f ns over %.3f" $latency $latency_max_ns]
    }
    if {$skew > $skew_max_ns} {
        lappend misses [format "skew %.3f ns over %.3f" $skew $skew_max_ns]
    }

    # SLEW
    set limit ""
    if {[info exists ::clock_slew_limit($name)]} {
        set limit $::clock_slew_limit($name)
    }
    if {[info exists slew_max_ns] && ($limit eq "" || $slew_max_ns < $limit)} {
        set limit $slew_max_ns
    }
    if {$limit ne ""} {
        set worst ""
        set checked 0
        set over 0
        foreach pin $tree_pins {
            set clocks {}
            foreach pin_clock [get_property $pin clocks] {
                lappend clocks [get_name $pin_clock]
            }
            if {$name ni $clocks} {
                continue
            }
            set slew [get_property $pin slew_max]
            incr checked
            if {$slew > $limit} {
                incr over
            }
            if {$worst eq "" || $slew > [lindex $worst 0]} {
                set worst [list $slew [get_full_name $pin]]
            }
        }
        puts [format "FIGURE clock_slew_%s_ns %.3f" $label [lindex $worst 0]]
        puts [format "%s: %d clock tree pins, worst slew %.3f ns at %s, limit %.3f ns" $label $checked \
            [lindex $worst 0] [lindex $worst 1] $limit]
        if {$over > 0} {
            lappend misses [format "%d clock tree pins over the %.3f ns slew limit" $over $limit]
        }
    } else {
        puts "$label: the SDC sets no set_max_transition -clock_path, so clock slew is not judged here"
    }

    if {[llength $misses]} {
        puts "VERDICT clock_tree_$label FAIL: [join $misses {, }]"
        set failed 1
    } else {
        puts "VERDICT clock_tree_$label PASS"
    }
}

exit $failed
