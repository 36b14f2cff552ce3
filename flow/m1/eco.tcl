# METAL REVISION 1
# Header word 5 bit 31 (invalid flag) and format version 2, made of spare
# cells on the routed database (specification, metal revision 1). No cell is
# added, removed, resized or moved.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc
set ::clock_tree_built 1
read_sdc $::env(M1_SDC_FILE)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The start database's own extraction at each corner, so that the slack
# before the change is sign-off's view. New nets are estimated.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_0_start_$corner.spef
}

# REGISTERS BY NAME
# Synthesis names a register after its RTL signal, with an escaped bit index
# and a suffix for the flop kind.
proc register {name} {
    set prefix "[string map {[ \\[ ] \\]} $name]\$"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
            return $inst
        }
    }
    error "m1 eco.tcl: no register $name"
}

set sources [dict create \
    index0 u_read_issue.next_index\[0\] \
    index1 u_read_issue.next_index\[1\] \
    next_buffer u_read_issue.next_buffer \
    missing0 u_epoch_ctrl.desc_flags\[0\] \
    bad_beat0 u_epoch_ctrl.desc_flags\[3\] \
    missing1 u_epoch_ctrl.desc_flags\[5\] \
    bad_beat1 u_epoch_ctrl.desc_flags\[8\]]
for {set bit 0} {$bit < 10} {incr bit} {
    dict set sources address$bit u_apb_bridge.req_addr\[$bit\]
}
set cuts [dict create \
    version0 u_frame_packer.header_beat\[24\] \
    version1 u_frame_packer.header_beat\[25\] \
    invalid u_frame_packer.header_beat\[63\] \
    id_bit8 u_apb_bridge.rdata_hold\[8\] \
    id_bit9 u_apb_bridge.rdata_hold\[9\]]

dict for {signal name} $sources {
    set source_inst($signal) [register $name]
}
dict for {signal name} $cuts {
    set cut_inst($signal) [register $name]
}

# PATCH
# Gate, spare cell, inputs, and the registers that the gate is placed near.
# A signal old_NAME is the D net that the cut register NAME had. The gate
# named after a cut drives its register's D. An input left out stays tied
# low. The old D of each header bit enters its mux at a data input, since
# those paths already have the least slack, and a mux with S and A1 on one
# net is an OR. A long wire ends on an sg13g2_buf_8 or a mux select, whose
# larger gates keep it within the antenna ratio: the flag NORs stand at the
# mux, and the runs to bit 63 are buffered at both ends and half way. With
# the ends alone, the 1.2 and 2.0 mm runs reached ratios of 254 and 203
# against 200 on Metal3 after three jumper rounds (run 47). A half-way
# buffer is anchored on the far registers and as many copies of bit 63.
set patch {
    {index0_n      inv_1   {A index0}                         {index0}}
    {beat2_n       nand2_1 {A index1 B index0_n}              {index0 index1}}
    {beat2         inv_1   {A beat2_n}                        {index0 index1}}
    {version0      mux2_1  {A1 old_version0 S beat2_n}        {version0}}
    {version1      mux2_1  {A0 old_version1 A1 beat2 S beat2} {version1}}
    {clear0        nor2_1  {A missing0 B bad_beat0}           {missing0 bad_beat0 missing1 bad_beat1}}
    {clear1        nor2_1  {A missing1 B bad_beat1}           {missing0 bad_beat0 missing1 bad_beat1}}
    {valid         mux2_1  {A0 clear0 A1 clear1 S next_buffer} {missing0 bad_beat0 missing1 bad_beat1}}
    {valid_far     buf_8   {A valid}                          {missing0 bad_beat0 missing1 bad_beat1}}
    {valid_half    buf_8   {A valid_far}                      {missing0 bad_beat0 missing1 bad_beat1 invalid invalid invalid invalid}}
    {valid_near    buf_8   {A valid_half}                     {invalid}}
    {beat2_far     buf_8   {A beat2_n}                        {index0 index1}}
    {beat2_half    buf_8   {A beat2_far}                      {index0 index1 invalid invalid}}
    {beat2_near    buf_8   {A beat2_half}                     {invalid}}
    {mark          nor2_1  {A beat2_near B valid_near}        {invalid}}
    {invalid       mux2_1  {A0 old_invalid A1 mark S mark}    {invalid}}
    {zero01        nor2_1  {A address0 B address1}            {address0 address1}}
    {zero23        nor2_1  {A address2 B address3}            {address2 address3}}
    {zero67        nor2_1  {A address6 B address7}            {address6 address7}}
    {zero45        nor2_1  {A address4 B address5}            {address4 address5}}
    {zero89        nor2_1  {A address8 B address9}            {address8 address9}}
    {low_n         nand2_1 {A zero01 B zero23}                {address0 address1 address2 address3}}
    {middle_n      nand2_1 {A zero45 B zero67}                {address4 address5 address6 address7}}
    {zero07        nor2_1  {A low_n B middle_n}               {address0 address4 id_bit8}}
    {id_read_n     nand2_1 {A zero07 B zero89}                {id_bit8 id_bit9}}
    {id_read       inv_1   {A id_read_n}                      {id_bit9}}
    {id_bit8       mux2_1  {A1 old_id_bit8 S id_read_n}       {id_bit8}}
    {id_bit9       mux2_1  {A0 id_read A1 old_id_bit9 S old_id_bit9} {id_bit9}}
}

# SLACK BEFORE
proc report_cuts {when} {
    foreach signal [dict keys $::cuts] {
        set pin [get_pins -of_objects [get_cells [$::cut_inst($signal) getName]] -filter "lib_pin_name == D"]
        foreach corner $::env(CORNERS) {
            set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes $corner] 0] slack]
            set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes $corner] 0] slack]
            puts [format "m1 eco.tcl: %s %-8s %-40s setup %7.3f hold %7.3f ns" $when $corner \
                [$::cut_inst($signal) getName] $setup $hold]
        }
    }
}
report_cuts before

# SPARES
# Free spares by master, with their places. A spare is free while its
# output drives nothing.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}]]
}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set free 0
        }
    }
    if {$free && [[$inst getMaster] getName] ne "sg13g2_tielo"} {
        lappend spares([[$inst getMaster] getName]) $inst
    }
}

proc nearest_spare {master x y} {
    set best ""
    set best_distance ""
    foreach inst $::spares($master) {
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "m1 eco.tcl: no free $master left"
    }
    set ::spares($master) [lsearch -all -inline -not -exact $::spares($master) $best]
    return [list $best $best_distance]
}

# Nets that carry a source register's Q, through buffers. A tap goes on the
# nearest one that has room under the kit's fanout limit of 8. A source more
# than 200 um from its gate is tapped through a spare sg13g2_buf_2 within
# 100 um of the net, where there is one, so that the long wire loads no
# driver of the base.
proc spare_within {master x y reach} {
    foreach inst $::spares($master) {
        lassign [centre $inst] spare_x spare_y
        if {abs($spare_x - $x) + abs($spare_y - $y) <= $reach} {
            set ::spares($master) [lsearch -all -inline -not -exact $::spares($master) $inst]
            return $inst
        }
    }
    return ""
}
proc buffered_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[buffered_nets [$output getNet]]
            }
        }
    }
    return $found
}
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}
proc tap_net {signal x y} {
    set best ""
    set best_distance ""
    foreach net [buffered_nets [[$::source_inst($signal) findITerm Q] getNet]] {
        if {[load_count $net] >= 8} {
            continue
        }
        foreach iterm [$net getITerms] {
            lassign [centre [$iterm getInst]] pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
                set best_x $pin_x
                set best_y $pin_y
            }
        }
    }
    if {$best eq ""} {
        error "m1 eco.tcl: no net of $signal has room for a load"
    }
    if {$best_distance <= 200.0} {
        return $best
    }
    if {[info exists ::tap_buffer($signal)]} {
        return $::tap_buffer($signal)
    }
    set buffer [spare_within sg13g2_buf_2 $best_x $best_y 100.0]
    if {$buffer eq ""} {
        return $best
    }
    $buffer setDoNotTouch 0
    set input [$buffer findITerm A]
    [$input getNet] setDoNotTouch 0
    dict set ::touched [[$input getNet] getName] [$input getNet]
    $input disconnect
    $input connect $best
    dict set ::touched [$best getName] $best
    set net [odb::dbNet_create [ord::get_db_block] "m1_eco_${signal}_tap"]
    [$buffer findITerm X] connect $net
    dict set ::touched [$net getName] $net
    set ::tap_buffer($signal) $net
    incr ::tap_buffers
    puts [format "m1 eco.tcl: %-15s %-8s %-32s beside its net, for a gate %.0f um away" "${signal}_tap" \
        buf_2 [$buffer getName] $best_distance]
    return $net
}

# ROUTING METHOD
# M1_ROUTE incremental (the default, and the signed-off method) reroutes the
# touched nets with the router's incremental mode, which may move untouched
# neighbours on any layer. held routes them on Metal1 to Metal3 with every
# other net held, and is a trial: in run 38 its last round left a clock net
# against a spare's tie, and it reroutes seven touched nets whose own wiring
# uses Metal4 and Metal5.
set ::route_method [expr {[env_var_exists_and_non_empty M1_ROUTE] ? $::env(M1_ROUTE) : "incremental"}]
if {$::route_method ni {held incremental}} {
    error "m1 eco.tcl: M1_ROUTE is $::route_method, expected held or incremental"
}
puts "m1 eco.tcl: routing method $::route_method"

# CUTS
# Each cut register's D leaves its old net, which keeps its driver and now
# feeds the patch. The router's incremental mode starts before any edit.
if {$::route_method eq "incremental"} {
    global_route -start_incremental
}
set ::touched [dict create]
set ::tap_buffers 0
dict for {signal name} $cuts {
    set input [$cut_inst($signal) findITerm D]
    set old_net [$input getNet]
    set net_of(old_$signal) $old_net
    dict set ::touched [$old_net getName] $old_net
    $input disconnect
}

# GATES
foreach entry $patch {
    lassign $entry gate master_suffix inputs anchors
    set xs {}
    set ys {}
    foreach anchor $anchors {
        set inst [expr {[info exists source_inst($anchor)] ? $source_inst($anchor) : $cut_inst($anchor)}]
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    lassign [nearest_spare sg13g2_$master_suffix $x $y] spare distance
    set gate_inst($gate) $spare
    $spare setDoNotTouch 0

    foreach {pin signal} $inputs {
        if {[info exists net_of($signal)]} {
            set net $net_of($signal)
        } elseif {[info exists source_inst($signal)]} {
            set net [tap_net $signal {*}[centre $spare]]
        } else {
            error "m1 eco.tcl: $gate reads $signal before it is made"
        }
        set iterm [$spare findITerm $pin]
        set tie_net [$iterm getNet]
        $tie_net setDoNotTouch 0
        dict set ::touched [$tie_net getName] $tie_net
        $iterm disconnect
        $iterm connect $net
        dict set ::touched [$net getName] $net
    }

    set net [odb::dbNet_create $block "m1_eco_$gate"]
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    if {[dict exists $cuts $gate]} {
        [$cut_inst($gate) findITerm D] connect $net
    }
    set net_of($gate) $net
    dict set ::touched [$net getName] $net
    puts [format "m1 eco.tcl: %-15s %-8s %-32s %6.0f um from its registers" $gate $master_suffix \
        [$spare getName] $distance]
}

foreach signal [dict keys $cuts] {
    if {[[$cut_inst($signal) findITerm D] getNet] eq "NULL"} {
        error "m1 eco.tcl: $signal has no new D"
    }
}
puts "m1 eco.tcl: [expr {[llength $patch] + $::tap_buffers}] spares used, [dict size $::touched] nets touched"

# SLACK AFTER, ON THE ESTIMATE
# The new nets are estimated from placement and the others keep their
# extracted parasitics.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_0_start_$corner.spef
}
report_cuts estimated
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$::route_method eq "held"} {
    # REROUTE, UPPER METALS HELD
    # Every touched net loses its wires. A scratch session routes them on
    # Metal1 to Metal3 with every other net held as special wiring
    # (held_route.tcl). A held neighbour that a new wire runs into is freed and
    # routed again in the next round when its own wiring lies on Metal1 to
    # Metal3 alone. The routed nets' wiring is then read back from the scratch
    # DEF into this database (splice.tcl).
    dict for {name net} $::touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set held_dir $::env(RESULTS_DIR)/5_4_held
    file delete -force $held_dir
    file mkdir $held_dir
    write_def $held_dir/patched.def
    set route_nets [dict keys $::touched]
    set ::env(HELD_DIR) $held_dir
    for {set round 1} {1} {incr round} {
        set fh [open $held_dir/route_nets.txt w]
        puts $fh [join $route_nets "\n"]
        close $fh
        puts "m1 eco.tcl: held route, round $round, [llength $route_nets] nets"
        exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(M1_DIR)/held_route.tcl \
            >@ stdout 2>@ stderr
        set fh [open $held_dir/freed.txt]
        set freed [regexp -all -inline {\S+} [read $fh]]
        close $fh
        file copy -force $held_dir/drc.rpt $held_dir/drc_$round.rpt
        set fh [open $held_dir/drc.rpt]
        set violations [regexp -all {violation type:} [read $fh]]
        close $fh
        puts "m1 eco.tcl: held route, round $round, $violations violations, [llength $freed] neighbours to free"
        if {$violations == 0} {
            break
        }
        if {[llength $freed] == 0 || $round == $::env(M1_HELD_ROUNDS)} {
            error "m1 eco.tcl: the held route left $violations violations after round $round\
                ($held_dir/drc_$round.rpt); M1_ROUTE=incremental routes on every layer"
        }
        lappend route_nets {*}$freed
    }

    source $::env(M1_DIR)/splice.tcl
    set routes [def_routes $held_dir/routed.def]
    set spliced 0
    foreach name $route_nets {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set text [dict get $routes $name]
        if {[string first "+ ROUTED" $text] < 0} {
            puts "m1 eco.tcl: $name has no wiring after the held route"
            continue
        }
        replay $block $net $text
        incr spliced
    }
    puts "m1 eco.tcl: $spliced nets spliced from the held route, [expr {[llength $route_nets] - [dict size $::touched]}] of them freed neighbours"
    set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
    puts "m1 eco.tcl: $violations antenna violations after the held route"
} else {
    # REROUTE
    # Every net whose pins changed loses its wires, so that the router takes it
    # again. No cell changes, so fill and placement stay as they are.
    dict for {name net} $::touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
    if {[env_var_exists_and_non_empty OR_SEED]} {
        lappend route_args -or_seed $::env(OR_SEED)
    }
    detailed_route {*}$route_args

    # ANTENNAS
    # No diode may be added, so a net that breaks an antenna rule is routed
    # again with jumpers to a higher layer near its gates, up to three rounds.
    proc antenna_nets {report} {
        set nets {}
        set file [open $report]
        foreach line [split [read $file] "\n"] {
            if {[regexp {^Net: (\S+)} $line -> name]} {
                lappend nets $name
            }
        }
        close $file
        return $nets
    }
    set antenna_report $::env(REPORTS_DIR)/5_4_eco_antennas.log
    for {set round 1} {[check_antennas -report_file $antenna_report] > 0 && $round <= 3} {incr round} {
        set nets [antenna_nets $antenna_report]
        puts "m1 eco.tcl: antenna round $round on [llength $nets] nets: $nets"
        global_route -start_incremental
        foreach name $nets {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        repair_antennas -jumper_only -ratio_margin 20 -iterations 1
        detailed_route {*}$route_args
    }
}
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
