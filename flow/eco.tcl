# ROUTED DATABASE
# Setup and slew are repaired once more on the routed layout, with extracted
# parasitics. The estimate at global route read +0.10 ns, while the
# extracted layout missed by 1.25 ns with 53 slew misses, mostly long nets
# from the read issue logic in the inner channel to the frame packer.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# EXTRACTED PARASITICS
# Written by eco_extract.tcl, one file for each corner with sign-off's
# capacitance scale. The placement estimate comes first, so that the nets
# that the repair adds or changes are estimated (with layer_rc.tcl's scaled
# values) rather than timed without wires (EST-0027 in run 13).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
}
report_tns -max
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Each net's pins, and each cell's master and place, before the repair
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        set pins_before([$net getName]) [net_pins $net]
    }
}

# REPAIR
# The parasitics are sign-off's already, so the margins stand only for the
# wires that the router draws again for the nets that the repair changes.
# ECO_DESIGN_MARGIN and ECO_SETUP_MARGIN set them for a further round on an
# already repaired database.
# The setup margin covers what the rerouted nets cost after the round: its
# own view read +0.108 ns and sign-off -0.169 ns on run 18, and +0.252 ns
# against -0.073 ns on run 23.
set design_margin 20
set setup_margin 0.35
if {[info exists ::env(ECO_DESIGN_MARGIN)]} {
    set design_margin $::env(ECO_DESIGN_MARGIN)
}
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    set setup_margin $::env(ECO_SETUP_MARGIN)
}
# DRIVE STRENGTH (ECO_DRIVE_STRENGTH=1; off by default)
# repair_design left some long nets over their limits on the routed
# database: capture register outputs in the inner channel with 350 to 380 fF
# to the frame packer on an sg13g2_sdfrbpq_1 (300 fF; the _2 takes 600), and
# a macro A_ADDR pin at 0.596 ns against 0.595 ns behind an sg13g2_buf_1 at a
# 1.1 ns slew (runs 15 and 18). It runs before repair_design and again after
# the hold repair. Each driver of a pin that is over gets the
# next drive strength of its own function; where a load pin is over and its
# driver has no larger size, the drivers of that driver's inputs do.
proc eco_violators {kind} {
    sta::redirect_string_begin
    report_check_types -$kind -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}
proc eco_iterm {pin_name} {
    set slash [string last / $pin_name]
    set name [string range $pin_name 0 [expr {$slash - 1}]]
    # The report prints names plain; the database keeps bus brackets escaped.
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        puts "ECO drive strength: no instance for $pin_name"
        return NULL
    }
    return [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
}
proc eco_upsize {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_.*)_(\d+)$} $name -> base drive]} {
        return 0
    }
    foreach larger {2 4 8 16} {
        if {$larger <= $drive} {
            continue
        }
        set candidate ${base}_$larger
        set skip 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $candidate]} {
                set skip 1
            }
        }
        set master [[ord::get_db] findMaster $candidate]
        if {!$skip && $master ne "NULL"} {
            $inst swapMaster $master
            puts "ECO upsize: [$inst getName] $name -> $candidate"
            return 1
        }
    }
    return 0
}
proc eco_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return NULL
}
proc eco_drive_strength {} {
    for {set pass 1} {$pass <= 3} {incr pass} {
        set resized 0
        set done {}
        foreach pin [concat [eco_violators max_capacitance] [eco_violators max_slew]] {
            set iterm [eco_iterm $pin]
            if {$iterm eq "NULL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set drivers [list [$iterm getInst]]
            } else {
                set drivers [list [eco_driver $iterm]]
            }
            foreach driver $drivers {
                if {$driver eq "NULL" || [$driver getName] in $done} {
                    continue
                }
                lappend done [$driver getName]
                if {[eco_upsize $driver]} {
                    incr resized
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        set before [eco_driver $input]
                        if {$before ne "NULL" && [$before getName] ni $done} {
                            lappend done [$before getName]
                            incr resized [eco_upsize $before]
                        }
                    }
                }
            }
        }
        puts "ECO drive strength, pass $pass: $resized cells upsized"
        incr ::eco_upsized $resized
        if {$resized == 0} {
            break
        }
    }
}
set ::eco_upsized 0

global_route -start_incremental
# LOAD SPLIT ON THE EXTRACTED VIEW
# repair_design judges each net by its own estimate, not by the extracted
# files read above. On run 26 two driver pins were over their load limit in
# this stage's report before the repair and still over at sign-off after it:
# hold8321/X (sg13g2_dlygate4sd3_1, which has no larger size; 306 fF against
# 300 fF over about 680 um to four address gates) and bank 5 A_DOUT[20]
# (65.3 fF against the macro's 64 fF to its capture register 215 um away).
# Each driver pin over its load limit on the extracted view gets a buffer
# beside it that takes all of its loads: the driver then sees a short wire,
# and the buffer has room for the long one. Nets that the ECO does not touch
# keep these parasitics at sign-off, so the extracted view is the one to
# judge them by.
proc eco_load_split {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    foreach pin [eco_violators max_capacitance] {
        set iterm [eco_iterm $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            puts "ECO load split: $pin left to repair_design (not a driver pin)"
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set location [[$iterm getInst] getLocation]
            lassign $location x y
        }
        set net [get_nets -of_objects [get_pins $pin]]
        set buffer [insert_buffer -buffer_cell $::eco_split_cell -net $net \
                        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                        -buffer_name eco_load_split -net_name eco_load_split_net]
        puts "ECO load split: $pin -> [[sta::sta_to_db_inst $buffer] getName] ($::eco_split_cell)"
        incr split
    }
    puts "ECO load split: $split pins"
    return $split
}
set ::eco_split_cell sg13g2_buf_4
eco_load_split

set drive_strength 0
if {[info exists ::env(ECO_DRIVE_STRENGTH)]} {
    set drive_strength $::env(ECO_DRIVE_STRENGTH)
}
if {$drive_strength} {
    # First on the extracted view: once repair_design has touched a net, its
    # estimate stands in for the extracted wire, and in the inner channel the
    # extracted capacitance was 1.7 times the estimate (run 18), so its
    # misses no longer show.
    eco_drive_strength
    # A new master leaves the estimator out of step with the extracted nets
    # (EST-0104 in repair_design). The nets themselves are unchanged, so the
    # estimate and the extracted files are read again.
    if {$::eco_upsized > 0} {
        estimate_parasitics -placement
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
        }
    }
}
# WIDE CLOCK LEAVES (ECO_CLOCK_LEAF_SPAN, um; off when empty)
# The tree builder's leaves in the inner channel can spread their eight
# flops over 560 um, and sign-off's clock slew limit at typical (150 ps) was
# missed by 6 ps behind such an sg13g2_buf_4 (run 43). Each leaf buffer
# whose sinks span more than the setting takes ECO_CLOCK_LEAF_BUFFER, ahead
# of the hold repair that times it.
if {[info exists ::env(ECO_CLOCK_LEAF_SPAN)] && $::env(ECO_CLOCK_LEAF_SPAN) ne ""} {
    set leaf_master [[ord::get_db] findMaster $::env(ECO_CLOCK_LEAF_BUFFER)]
    set upsized 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(CTS_LEAF_BUFFER)} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} {
            continue
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1e3}]
        if {$span > $::env(ECO_CLOCK_LEAF_SPAN)} {
            $inst swapMaster $leaf_master
            puts [format "ECO clock leaf: %s spans %.0f um, now %s" [$inst getName] $span $::env(ECO_CLOCK_LEAF_BUFFER)]
            incr upsized
        }
    }
    puts "ECO clock leaf: $upsized leaf buffers upsized"

    # As after the drive-strength pass, a new master leaves the estimator out
    # of step with the extracted nets (EST-0104 in repair_design, run 47).
    if {$upsized > 0} {
        estimate_parasitics -placement
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
        }
    }
}

# SLOW STAGES ON FAILING PATHS (ECO_SETUP_STAGE, ns; off when empty)
# The footprint-matched repair below cannot upsize a buffer, and a fanout
# tree that the placement repair built of sg13g2_buf_1 can reach 0.9 ns of
# slew without breaking a slew limit. In the grade three such buffers took
# 2.6 ns of a path that missed setup by 0.196 ns (run 48). Every cell on a
# path within the setup margin whose own delay exceeds the setting takes the
# next drive strength of its function, for up to three passes, on the
# extracted view.
proc eco_setup_stages {limit slack} {
    for {set pass 1} {$pass <= 3} {incr pass} {
        set resized 0
        set done {}
        foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                              -slack_max $slack] {
            set previous ""
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {$previous ne "" && [get_property $pin direction] eq "output"} {
                    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                    if {[expr {$arrival - $previous}] > $limit && [$inst getName] ni $done
                        && ![[$inst getMaster] isSequential]} {
                        lappend done [$inst getName]
                        incr resized [eco_upsize $inst]
                    }
                }
                set previous $arrival
            }
        }
        puts "ECO slow stages, pass $pass: $resized cells upsized"
        if {$resized == 0} {
            break
        }
        estimate_parasitics -placement
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
        }
    }
}
if {[info exists ::env(ECO_SETUP_STAGE)] && $::env(ECO_SETUP_STAGE) ne ""} {
    eco_setup_stages $::env(ECO_SETUP_STAGE) $setup_margin
    report_worst_slack -max
}

repair_design -slew_margin $design_margin -cap_margin $design_margin -match_cell_footprint -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
if {$drive_strength} {
    eco_drive_strength
    report_check_types -max_slew -max_capacitance -violators
}
detailed_placement
check_placement -verbose

# Every net whose pins changed (pin swaps included), and every net of a
# cell that is new, resized or moved, loses its wires, so that the router
# takes it again.
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[info exists before([$inst getName])] && $before([$inst getName]) eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental

# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
