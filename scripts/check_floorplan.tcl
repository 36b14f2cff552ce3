set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc pass {message} {
    puts "ok:   $message"
}
proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $message
    } else {
        fail $message
    }
}

foreach name {FLOW_CONFIG FLOORPLAN_ODB PLACED_ODB FLOW_SDC FLOW_LIBERTY} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        exit 1
    }
    foreach file $::env($name) {
        if {![file exists $file]} {
            puts "FAIL: $name names $file, which does not exist"
            exit 1
        }
    }
}

# FLOW SETTINGS
# Read through make, so that a variant's settings file that includes the
# base's gives the values that the flow itself sees.
set setting_keys {DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS GPL_TIMING_DRIVEN
    SPARE_CELLS SPARE_ORIGIN SPARE_PITCH}
set settings [dict create]
set query "settings:\n"
foreach key $setting_keys {
    append query "\t@echo '$key=\$($key)'\n"
}
if {[catch {exec -ignorestderr make --no-print-directory -s -f $::env(FLOW_CONFIG) -f - settings \
        PROJECT_DIR=[pwd] << $query} output]} {
    fail "the settings of $::env(FLOW_CONFIG) cannot be read: $output"
    set output ""
}
foreach line [split $output "\n"] {
    if {[regexp {^(\w+)=(.*?)\s*$} $line -> key value] && $value ne ""} {
        dict set settings $key $value
    }
}
proc setting {key} {
    global settings
    if {![dict exists $settings $key]} {
        fail "$key is not set in $::env(FLOW_CONFIG)"
        return ""
    }
    return [dict get $settings $key]
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
check {[setting MIN_ROUTING_LAYER] in $signal_layers} \
    "lowest routing layer [setting MIN_ROUTING_LAYER] is within Metal1 to Metal5"
check {[setting MAX_ROUTING_LAYER] eq "Metal5"} \
    "highest routing layer [setting MAX_ROUTING_LAYER] is Metal5"
set frozen_die {0 0 3566.40 733.32}
set frozen_core {10.08 11.34 3556.32 721.98}
check {[setting DIE_AREA] eq $frozen_die} "die area setting [setting DIE_AREA] is the frozen $frozen_die"
check {[setting CORE_AREA] eq $frozen_core} "core area setting [setting CORE_AREA] is the frozen $frozen_core"
check {[setting SCAN_CHAINS] == 10} "scan chain target [setting SCAN_CHAINS] is 10"
check {[setting GPL_TIMING_DRIVEN] == 0} "timing-driven placement is off (it overflowed the inner channel)"

# FLOORPLAN
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan [[$floorplan_db getChip] getBlock]
set core [$floorplan getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
proc box_um {box} {
    return [format "%.2f %.2f %.2f %.2f" [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] \
        [expr {[$box xMax] / 1e3}] [expr {[$box yMax] / 1e3}]]
}
set die_box [box_um [$floorplan getDieArea]]
set core_box [box_um $core]
check {$die_box eq [format "%.2f %.2f %.2f %.2f" {*}$frozen_die]} "die $die_box is the frozen outline"
check {$core_box eq [format "%.2f %.2f %.2f %.2f" {*}$frozen_core]} "core $core_box is the frozen outline"

# The outline was sized for 52% with the macros counted and has been routed
# only near that figure, so a netlist that takes it over 55% needs a new
# floorplan.
puts [format "FIGURE floorplan_utilization_pct %.2f" $utilization]
check {$utilization <= 55.0} \
    [format "utilization at floorplan %.1f%% against the frozen core is at most 55%%" $utilization]

# PLACED DESIGN
read_db $::env(PLACED_ODB)
foreach file $::env(FLOW_LIBERTY) {
    read_liberty $file
}
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set middle [expr {($core_left + $core_right) / 2}]

# PLACEMENT INPUTS
# The placement must come from the settings, constraints and RTL that are
# judged here, by content. The flow's detail placement hook
# (flow/unit_report.tcl) records their digests and one of the cells beside
# 3_place.odb, and they are taken again here in the same way. PLACE_RECORD
# names the record of the placement that a later database was made from (an
# ECO's or a bad copy), whose cells then differ and are not compared.
proc input_path {path} {
    set root [pwd]/
    if {[string first $root $path] == 0} {
        return [string range $path [string length $root] end]
    }
    return $path
}
proc input_digest {path} {
    if {![file isfile $path]} {
        return missing
    }
    return [lindex [exec sha256sum $path] 0]
}
proc sdc_inputs {path} {
    set files [list $path]
    if {[file isfile $path]} {
        set channel [open $path]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
                lappend files {*}[sdc_inputs $sourced]
            }
        }
        close $channel
    }
    return $files
}
# Settings are compared by content alone, since a bad input is a copy.
proc input_table {entries} {
    set table [dict create]
    set configs {}
    foreach {role digest path} $entries {
        if {$role eq "config"} {
            lappend configs $digest
        } else {
            dict set table "$role $path" $digest
        }
    }
    dict set table config [lsort $configs]
    return $table
}

if {[info exists ::env(PLACE_RECORD)]} {
    set record_file $::env(PLACE_RECORD)
    set own_record 0
} else {
    set record_file [file rootname $::env(PLACED_ODB)].inputs
    set own_record 1
}
set query "place-inputs:\n\t@echo \$(filter-out \$(lastword \$(MAKEFILE_LIST)),\$(MAKEFILE_LIST))\n\t@echo \$(SDC_FILE)\n\t@echo \$(VERILOG_FILES)\n"
set current {}
if {[catch {
    lassign [split [exec -ignorestderr make --no-print-directory -s -f $::env(FLOW_CONFIG) -f - place-inputs \
        PROJECT_DIR=[pwd] << $query] "\n"] configs sdc rtl
    foreach path $configs {
        lappend current config [input_digest $path] [input_path $path]
    }
    foreach path [lsort -unique [sdc_inputs $sdc]] {
        lappend current sdc [input_digest $path] [input_path $path]
    }
    foreach path $rtl {
        lappend current rtl [input_digest $path] [input_path $path]
    }
} message]} {
    fail "stale placement: the inputs that $::env(FLOW_CONFIG) names cannot be read: $message"
    set current ""
}
if {![file isfile $record_file]} {
    fail "stale placement: no record of its inputs at $record_file"
} elseif {$current ne ""} {
    set recorded {}
    set recorded_cells ""
    set channel [open $record_file]
    foreach line [split [string trim [read $channel]] "\n"] {
        if {[regexp {^placement (\S+) } $line -> digest]} {
            set recorded_cells $digest
        } elseif {[regexp {^(config|sdc|rtl) (\S+) (.+)$} $line -> role digest path]} {
            lappend recorded $role $digest $path
        } else {
            fail "stale placement: unread line in $record_file: $line"
        }
    }
    close $channel
    set old [input_table $recorded]
    set new [input_table $current]
    set changed {}
    foreach key [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
        if {![dict exists $old $key] || ![dict exists $new $key] || [dict get $old $key] ne [dict get $new $key]} {
            lappend changed [expr {$key eq "config" ? "config [input_path $::env(FLOW_CONFIG)]" : $key}]
        }
    }
    if {[llength $changed]} {
        fail "stale placement: inputs changed since the placement recorded in $record_file: [join $changed {, }]"
    } else {
        pass "placement inputs ([expr {[llength $current] / 3}] files) are those recorded in $record_file"
    }
    if {$own_record} {
        set cells {}
        foreach inst [$block getInsts] {
            lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        set cells_digest [lindex [exec sha256sum << [join [lsort $cells] "\n"]] 0]
        if {$recorded_cells ne $cells_digest} {
            fail "stale placement: $record_file records other cells than $::env(PLACED_ODB)"
        } else {
            pass "the [llength $cells] cells of $::env(PLACED_ODB) are those that $record_file records"
        }
    } else {
        puts "note: the cells of $::env(PLACED_ODB) are not held to the record, which is that of the placement it was made from"
    }
}

# NET TRACING
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
# Loads of a net, through buffers.
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[loads [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}
# Whether a net comes from the port, through buffers.
proc from_port {net name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
            return [from_port [[[$iterm getInst] findITerm A] getNet] $name]
        }
    }
    return 0
}
# The AND with scan_mode at each scan_out passes the chain in shift mode.
proc is_scan_out_gate {inst} {
    if {[[$inst getMaster] getName] ne "sg13g2_and2_1"} {
        return 0
    }
    foreach pin {A B} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [from_port $net scan_mode]} {
            return 1
        }
    }
    return 0
}
proc ports_on {net} {
    set found [$net getBTerms]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ([is_buffer $inst] || [is_scan_out_gate $inst])} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[ports_on [$output getNet]]
                }
            }
        }
    }
    return $found
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                return [driver_of [[$inst findITerm A] getNet]]
            }
            return $inst
        }
    }
    return ""
}
proc pins_of {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found $bterm
        }
    }
    return $found
}
# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
check {[llength $macros] == 8} "[llength $macros] macros are placed"
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        fail "no bank number in $name"
        continue
    }
    set box [$inst getBBox]
    set bank_x($bank) [$box xMin]
    set bank_top($bank) [$box yMax]
    set bank_bottom($bank) [$box yMin]
    set orient [$inst getOrient]
    set column [expr {$bank % 4}]
    if {$bank >= 4} {
        check {$orient eq "MX" && [$box yMin] == $core_bottom} \
            "bank $bank is $orient in the lower row, flush with the south core edge"
    } else {
        check {$orient eq "R0" && [$box yMin] > $core_bottom} "bank $bank is $orient in the upper row"
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$column < 2} {
        check {$centre < $middle} "bank $bank (stream A, column $column) lies in the west half"
    } else {
        check {$centre > $middle} "bank $bank (stream B, column $column) lies in the east half"
    }
    check {[$inst getPlacementStatus] in {FIRM LOCKED}} "bank $bank is fixed"
}
if {[array size bank_x] == 8} {
    set channel [expr {($bank_bottom(0) - $bank_top(4)) / 1e3}]
    check {$channel >= 60 && $channel <= 80} [format "inner channel is %.1f um" $channel]
    for {set column 0} {$column < 3} {incr column} {
        set master [[lindex $macros 0] getMaster]
        set gap [expr {($bank_x([expr {$column + 1}]) - $bank_x($column) - [$master getWidth]) / 1e3}]
        check {$gap >= 50 && $gap <= 80} [format "gap after column %d is %.1f um" $column $gap]
        check {$bank_x($column) == $bank_x([expr {$column + 4}])} "column $column is aligned in both rows"
    }
}

# KEEP-OUTS
set soft 0
set corner_density ""
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0 && [$box xMax] == $core_right && [$box yMin] == $core_bottom} {
        set corner_density [$blockage getMaxDensity]
        set corner_box $box
    }
}
check {$soft >= 5} "$soft soft blockages cover the column gaps and the inner channel's mouths"
if {$corner_density eq ""} {
    fail "no partial blockage in the south-east corner"
} else {
    check {$corner_density <= 40 && [$corner_box getDX] >= 500000} \
        "south-east strip of [expr {[$corner_box getDX] / 1000}] um is held to $corner_density% density"
    set inside 0.0
    set macro_inside 0
    foreach inst [$block getInsts] {
        # Fill cells, which only a routed database has, take no room.
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        set overlap_x [expr {min([$box xMax], [$corner_box xMax]) - max([$box xMin], [$corner_box xMin])}]
        set overlap_y [expr {min([$box yMax], [$corner_box yMax]) - max([$box yMin], [$corner_box yMin])}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            if {[[$inst getMaster] isBlock]} {
                incr macro_inside
            }
            set inside [expr {$inside + double($overlap_x) * $overlap_y}]
        }
    }
    set density [expr {100.0 * $inside / ([$corner_box getDX] * double([$corner_box getDY]))}]
    check {$macro_inside == 0} "no macro in the south-east strip"
    check {$density <= $corner_density + 10} [format "south-east strip is %.0f%% full" $density]
}

# The cells at the frame stream ports (the output registers and the first
# loads of fs_tready) must sit near the south-east corner, so that the base
# and the revision B pins are both close.
set near_corner {}
foreach iterm [loads [[$block findBTerm fs_tready] getNet]] {
    lappend near_corner [$iterm getInst]
}
foreach bterm [pins_of fs_t*] {
    if {[$bterm getIoType] eq "OUTPUT"} {
        set driver [driver_of [$bterm getNet]]
        if {$driver ne ""} {
            lappend near_corner $driver
        }
    }
}
set far {}
foreach inst $near_corner {
    set box [$inst getBBox]
    set distance [expr {max($core_right - [$box xMax], [$box yMin] - $core_bottom) / 1e3}]
    if {$distance > 250} {
        lappend far [format "%s (%.0f um)" [$inst getName] $distance]
    }
}
check {[llength $near_corner] > 0 && [llength $far] == 0} \
    "[llength $near_corner] frame stream port cells lie within 250 um of the south-east corner [lrange $far 0 2]"

# PINS
proc side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box xMin] == [$die xMin]} { return west }
    return none
}
proc check_side {pattern wanted {low ""} {high ""}} {
    set wrong {}
    foreach bterm [pins_of $pattern] {
        set box [$bterm getBBox]
        set along [expr {[side $bterm] in {north south} ? [$box xMin] : [$box yMin]}]
        if {[side $bterm] ne $wanted || ($low ne "" && $along < $low) || ($high ne "" && $along > $high)} {
            lappend wrong [$bterm getName]
        }
    }
    set count [llength [pins_of $pattern]]
    check {$count > 0 && [llength $wrong] == 0} "$count pins $pattern on the $wanted edge [lrange $wrong 0 3]"
}
check_side pfb_a_* north $core_left $middle
check_side pfb_b_* north $middle $core_right
check_side clk north [expr {$middle - 0.05 * ($core_right - $core_left)}] \
    [expr {$middle + 0.05 * ($core_right - $core_left)}]
check_side tim_pps south $core_left [expr {[array size bank_x] ? $bank_x(4) : $middle}]
# FRAME_EDGE=south checks revision B, whose frame stream lies on the
# eastern 600 um of the south edge, west to east in the order of the
# registers behind the pins.
if {[info exists ::env(FRAME_EDGE)] && $::env(FRAME_EDGE) eq "south"} {
    check_side fs_* south [expr {[$die xMax] - 600000}] [$die xMax]
    set frame_pins {}
    foreach bterm [pins_of fs_t*] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "OUTPUT"} {
            set driver [driver_of $net]
            set x [expr {$driver eq "" ? "" : [lindex [$driver getLocation] 0]}]
        } else {
            set positions {}
            foreach iterm [loads $net] {
                lappend positions [lindex [[$iterm getInst] getLocation] 0]
            }
            set x [expr {[llength $positions] ? [tcl::mathop::+ {*}$positions] / double([llength $positions]) : ""}]
        }
        if {$x eq ""} {
            fail "no register behind [$bterm getName]"
            continue
        }
        lappend frame_pins [list [[$bterm getBBox] xMin] $x [$bterm getName]]
    }
    set previous ""
    set crossed {}
    foreach entry [lsort -integer -index 0 $frame_pins] {
        if {$previous ne "" && [lindex $entry 1] < [lindex $previous 1]} {
            lappend crossed "[lindex $previous 2] and [lindex $entry 2]"
        }
        set previous $entry
    }
    check {[llength $frame_pins] > 0 && [llength $crossed] == 0} \
        "[llength $frame_pins] frame stream pins follow their registers west to east [lrange $crossed 0 1]"
} else {
    check_side fs_* east $core_bottom [expr {($core_bottom + $core_top) / 2}]
}
foreach pattern {apb_* rst_n scan_*} {
    check_side $pattern west
}
foreach stream {a b} {
    set previous -1
    set ordered 1
    for {set bit 0} {$bit < 64} {incr bit} {
        set bterm [$block findBTerm "pfb_${stream}_data\[$bit\]"]
        if {$bterm eq "NULL"} {
            set ordered 0
            break
        }
        set x [[$bterm getBBox] xMin]
        if {$x <= $previous} {
            set ordered 0
        }
        set previous $x
    }
    check {$ordered} "stream $stream data pins run west to east in lane order"
}

# SUPPLY LAYERS
set top_metal2 0
set supply_pin_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no supply pin $name"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_pin_layers [[$box getTechLayer] getName]
        }
    }
}
check {$top_metal2 == 0} "no supply shape on TopMetal2"
check {[llength $supply_pin_layers] > 0 && [lsort -unique $supply_pin_layers] eq "TopMetal1"} \
    "supply pins on [lsort -unique $supply_pin_layers]"

# SCAN CHAINS
foreach clock {apb_pclk clk} {
    foreach inst [all_registers -clock $clock] {
        set domain([[sta::sta_to_db_inst $inst] getName]) $clock
    }
}
proc first_stage {inst} {
    global domain
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return 0
    }
    if {[regexp {^sg13g2_tie} [[$driver getMaster] getName]]} {
        return 1
    }
    set name [$driver getName]
    return [expr {[info exists domain($name)] && $domain($name) ne $domain([$inst getName])}]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set enable_loads {}
foreach iterm [loads $scan_enable] {
    lappend enable_loads [$iterm getInst]
}
set scan_flops {}
set plain_flops {}
set open_enables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {[regexp {^sg13g2_sdf} $master]} {
        lappend scan_flops $inst
        if {[lsearch -exact $enable_loads $inst] < 0} {
            lappend open_enables [$inst getName]
        }
    } elseif {[regexp {^sg13g2_df} $master]} {
        lappend plain_flops [$inst getName]
    }
}
check {[llength $plain_flops] == 0} "every flop is a scan flop [lrange $plain_flops 0 3]"
check {[llength $open_enables] == 0} "scan_en drives every SCE [lrange $open_enables 0 3]"

set lengths {}
set on_chain 0
for {set chain 0} {$chain < [setting SCAN_CHAINS]} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
        fail "no port scan_in\[$chain\]"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set previous ""
    set ended ""
    while {$ended eq ""} {
        set next ""
        foreach iterm [loads $net] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SCD" || ([[$inst getMaster] getName] eq "sg13g2_dllrq_1" && $pin eq "D")} {
                set next $inst
            }
        }
        foreach bterm [ports_on $net] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                set ended $bterm
            }
        }
        if {$ended ne ""} {
            set driver [driver_of [$ended getNet]]
            check {$driver ne "" && [is_scan_out_gate $driver]} "scan_out\[$chain\] is gated by scan_mode"
        }
        if {$ended ne "" || $next eq "" || $length > 100000} {
            break
        }
        if {[[$next getMaster] getName] eq "sg13g2_dllrq_1"} {
            set latch $next
        } else {
            if {$previous ne "" && $domain([$previous getName]) ne $domain([$next getName])} {
                if {![info exists latch]} {
                    fail "chain $chain passes from [$previous getName] to [$next getName] without a lockup latch"
                }
            }
            unset -nocomplain latch
            set previous $next
            incr length
            set seen([$next getName]) $chain
        }
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    if {$ended eq ""} {
        fail "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\] (stopped after $length flops)"
        continue
    }
    if {$previous ne "" && [first_stage $previous]} {
        fail "chain $chain ends on the synchronizer first stage [$previous getName]"
    }
    lappend lengths $length
    incr on_chain $length
}
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    check {[llength $lengths] == [setting SCAN_CHAINS]} "[llength $lengths] chains traced from scan_in to scan_out"
    check {$longest - $shortest <= 1} "chain lengths $shortest to $longest are within one flop"
}
check {$on_chain == [llength $scan_flops]} "$on_chain of [llength $scan_flops] scan flops are on a chain"

# SPARE CELLS
# Held to the plan in the settings: a cluster at every point of the grid on
# the standard-cell rows, 10 um clear of the macros, each with SPARE_CELLS
# within 40 um of its point and every input on a tie of its own cluster. With
# SPARE_ECO set, as after a metal-only change, spares that drive a net are
# counted as used and their inputs are not held to the ties.
set spare_masters [setting SPARE_CELLS]
lassign [setting SPARE_PITCH] pitch_x pitch_y
lassign [setting SPARE_ORIGIN] origin_x origin_y
set spare_eco [expr {[info exists ::env(SPARE_ECO)] && $::env(SPARE_ECO) ne ""}]
set grid {}
set left_um [expr {$core_left / 1e3}]
set bottom_um [expr {$core_bottom / 1e3}]
set right_um [expr {$core_right / 1e3}]
set top_um [expr {$core_top / 1e3}]
for {set row 0} {$origin_y + $row * $pitch_y < $top_um - 20.0} {incr row} {
    for {set column 0} {$origin_x + $column * $pitch_x < $right_um - 20.0} {incr column} {
        set x [expr {$origin_x + $column * $pitch_x}]
        set y [expr {$origin_y + $row * $pitch_y}]
        if {$x < $left_um + 20.0 || $y < $bottom_um + 20.0} {
            continue
        }
        set clear 1
        foreach inst $macros {
            set box [$inst getBBox]
            if {$x > [$box xMin] / 1e3 - 10.0 && $x < [$box xMax] / 1e3 + 10.0 &&
                $y > [$box yMin] / 1e3 - 10.0 && $y < [$box yMax] / 1e3 + 10.0} {
                set clear 0
            }
        }
        if {$clear} {
            dict set grid [format "spare_r%d_c%02d" $row $column] [list $x $y]
        }
    }
}

# Clock nets: the clock ports' nets and every net at a clock pin of the
# design's own registers and clock gates.
set clock_nets {}
foreach port {clk apb_pclk} {
    lappend clock_nets [[[$block findBTerm $port] getNet] getName]
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GATE GATE_N} && [$iterm getNet] ne "NULL"} {
            lappend clock_nets [[$iterm getNet] getName]
        }
    }
}
set clock_nets [lsort -unique $clock_nets]

array set cluster_cells {}
set spare_count 0
set tie_count 0
set used {}
set strays {}
set far {}
set untied {}
set overloaded {}
set sinks {}
set standard_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![string match spare_* $name]} {
        if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} &&
            ![string match sg13g2_decap* [$master getName]]} {
            incr standard_cells
        }
        continue
    }
    if {![regexp {^(spare_r\d+_c\d+)_} $name -> cluster] || ![dict exists $grid $cluster]} {
        lappend strays $name
        continue
    }
    lassign [dict get $grid $cluster] x y
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2e3}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2e3}]
    if {abs($centre_x - $x) > 40.0 || abs($centre_y - $y) > 40.0} {
        lappend far [format "%s (%.0f, %.0f)" $name [expr {$centre_x - $x}] [expr {$centre_y - $y}]]
    }
    if {[$master getName] eq "sg13g2_tielo"} {
        incr tie_count
        set net [[$inst findITerm L_LO] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] - 1 > 8} {
            lappend overloaded $name
        }
        continue
    }
    incr spare_count
    lappend cluster_cells($cluster) [$master getName]
    set drives 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set drives 1
        }
    }
    if {$drives} {
        lappend used $name
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] in $clock_nets} {
            lappend sinks "$name/[[$iterm getMTerm] getName]"
        }
        if {$drives && $spare_eco} {
            continue
        }
        set driver ""
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_tielo" ||
            ![string match "${cluster}_*" [$driver getName]]} {
            lappend untied "$name/[[$iterm getMTerm] getName]"
        }
    }
}

set wrong_mix {}
set expected_mix [lsort $spare_masters]
dict for {cluster point} $grid {
    if {![info exists cluster_cells($cluster)] || [lsort $cluster_cells($cluster)] ne $expected_mix} {
        lappend wrong_mix $cluster
    }
}
set on_chain_spares {}
foreach name [array names seen] {
    if {[string match spare_* $name]} {
        lappend on_chain_spares $name
    }
}
# Reach: the farthest point of the standard-cell rows, on a 10 um lattice,
# from its nearest cluster. The column gaps and the channel mouths under soft
# blockages hold no logic and are left out.
set open_areas $macros
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend open_areas $blockage
    }
}
set reach 0.0
for {set x [expr {$left_um + 5.0}]} {$x < $right_um} {set x [expr {$x + 10.0}]} {
    for {set y [expr {$bottom_um + 5.0}]} {$y < $top_um} {set y [expr {$y + 10.0}]} {
        set on_macro 0
        foreach object $open_areas {
            set box [$object getBBox]
            if {$x > [$box xMin] / 1e3 && $x < [$box xMax] / 1e3 && $y > [$box yMin] / 1e3 && $y < [$box yMax] / 1e3} {
                set on_macro 1
                break
            }
        }
        if {$on_macro} {
            continue
        }
        set nearest ""
        dict for {cluster point} $grid {
            lassign $point point_x point_y
            set distance [expr {hypot($x - $point_x, $y - $point_y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest ne "" && $nearest > $reach} {
            set reach $nearest
        }
    }
}
set spare_pct [expr {$standard_cells ? 100.0 * $spare_count / $standard_cells : 0.0}]
puts "FIGURE spare_clusters [dict size $grid]"
puts "FIGURE spare_cells $spare_count"
puts "FIGURE spare_used [llength $used]"
puts [format "FIGURE spare_pct %.2f" $spare_pct]
puts [format "FIGURE spare_reach_um %.0f" $reach]
check {[dict size $grid] > 0 && [llength $wrong_mix] == 0} \
    "[dict size $grid] spare clusters on the ${pitch_x} x ${pitch_y} um grid hold [llength $spare_masters] cells each in the planned mix [lrange $wrong_mix 0 3]"
check {$spare_count == [dict size $grid] * [llength $spare_masters] && [llength $strays] == 0} \
    "$spare_count spare cells, [llength $strays] off the grid [lrange $strays 0 3]"
check {$spare_pct >= 1.5 && $spare_pct <= 3.0} [format "spare cells are %.2f%% of %d standard cells" $spare_pct $standard_cells]
check {[llength $far] == 0} "every spare cell lies within 40 um of its grid point [lrange $far 0 3]"
check {$reach <= 230.0} [format "no standard-cell row is more than %.0f um from a cluster (at most 230)" $reach]
check {[llength $untied] == 0} "every input of an unused spare is tied low in its own cluster [lrange $untied 0 3]"
check {[llength $overloaded] == 0} "$tie_count spare ties drive at most 8 inputs each [lrange $overloaded 0 3]"
check {[llength $sinks] == 0} "no spare input is on a clock net [lrange $sinks 0 3]"
check {[llength $on_chain_spares] == 0} "no spare flop is on a scan chain [lrange $on_chain_spares 0 3]"
if {!$spare_eco} {
    check {[llength $used] == 0} "no spare drives a net [lrange $used 0 3]"
}

# ROUTED DESIGN
# With ROUTED_ODB set, the routed database is read too: every signal wire
# lies on Metal1 (pin access) up to the highest routing layer of the
# settings, nothing of the design is drawn on TopMetal2, and every signal
# net with two or more pins has wires.
if {[info exists ::env(ROUTED_ODB)]} {
    if {![file exists $::env(ROUTED_ODB)]} {
        fail "ROUTED_ODB names $::env(ROUTED_ODB), which does not exist"
    } else {
        set routed_db [odb::dbDatabase_create]
        odb::read_db $routed_db $::env(ROUTED_ODB)
        set routed [[$routed_db getChip] getBlock]
        set tech [$routed_db getTech]
        set top_name [setting MAX_ROUTING_LAYER]
        set top_layer [$tech findLayer $top_name]
        set metal1 [$tech findLayer Metal1]
        if {$top_layer eq "NULL"} {
            fail "highest routing layer $top_name is not a layer of the technology"
        } else {
            set lowest [$metal1 getRoutingLevel]
            set highest [$top_layer getRoutingLevel]
            set outside {}
            set unrouted {}
            set routed_nets 0
            array set on_layer {}
            foreach net [$routed getNets] {
                if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
                set wire [$net getWire]
                if {$wire eq "NULL"} {
                    if {$pins >= 2} {
                        lappend unrouted [$net getName]
                    }
                    continue
                }
                incr routed_nets
                set decoder [odb::dbWireDecoder]
                $decoder begin $wire
                while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
                    set layer [$decoder getLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                        continue
                    }
                    set level [$layer getRoutingLevel]
                    incr on_layer([$layer getName])
                    if {$level < $lowest || $level > $highest} {
                        lappend outside "[$net getName] on [$layer getName]"
                    }
                }
            }
            set counts {}
            foreach name [lsort [array names on_layer]] {
                lappend counts "$name $on_layer($name)"
            }
            puts "routed: $routed_nets signal nets; wire segments by layer: [join $counts {, }]"
            check {[llength $outside] == 0} \
                "signal wires lie on Metal1 to $top_name ([llength $outside] outside[expr {[llength $outside] ? ", first [lindex $outside 0]" : ""}])"
            check {[llength $unrouted] == 0} \
                "every signal net with two or more pins is routed ([llength $unrouted] not[expr {[llength $unrouted] ? ", first [lindex $unrouted 0]" : ""}])"
        }
        set routed_top_metal2 0
        foreach net [$routed getNets] {
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                        incr routed_top_metal2
                    }
                }
            }
        }
        check {$routed_top_metal2 == 0} "no supply shape on TopMetal2 in the routed design"
    }
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all checks passed"
