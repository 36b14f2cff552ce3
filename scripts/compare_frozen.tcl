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
proc cannot_run {message} {
    puts "VERDICT frozen FAIL: $message"
    exit 2
}
proc first {names} {
    if {![llength $names]} {
        return ""
    }
    return " (first [join [lrange [lsort $names] 0 2] {, }])"
}

foreach name {BASE_ODB REVISION_ODB FLOW_LIBERTY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        cannot_run "$name is not set"
    }
}
foreach file [concat $::env(BASE_ODB) $::env(REVISION_ODB) $::env(FLOW_LIBERTY)] {
    if {![file readable $file]} {
        cannot_run "cannot read $file"
    }
}

# CELL CLASSES
# Taken from the Liberty pins: a register has a clock pin that clocks its
# own state, a clock gate a clock pin that does not.
foreach file $::env(FLOW_LIBERTY) {
    if {[catch {read_liberty $file} message]} {
        cannot_run "Liberty $file: $message"
    }
}
set clock_pins {}
foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    foreach port [get_lib_pins -quiet */$name/*] {
        if {[get_property $port is_clock]} {
            dict lappend clock_pins $name [get_name $port]
            if {[get_property $port is_register_clock]} {
                set kind($name) register
            } elseif {![info exists kind($name)]} {
                set kind($name) clock_gate
            }
        }
    }
    if {![info exists kind($name)]} {
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set kind($name) buffer
        }
    }
}
if {![dict size $clock_pins]} {
    cannot_run "no clock pin in $::env(FLOW_LIBERTY)"
}

# DATABASES
proc read_block {file} {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $file} message] || [$db getChip] eq "NULL"} {
        cannot_run "cannot read the database $file: $message"
    }
    return [[$db getChip] getBlock]
}
set base [read_block $::env(BASE_ODB)]
set revision [read_block $::env(REVISION_ODB)]

# Fill cells are left out: they carry no logic, and the fill around a new
# cell is drawn again. Tap cells are left out too (this kit's rows have
# none). Macros are compared on their own. Antenna diodes count as
# standard cells, as the flow places them like any other.
proc cells {block label} {
    set found {}
    set ::left_out($label,fill) 0
    set ::left_out($label,tap) 0
    set ::macros($label) {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        switch [$master getType] {
            CORE_SPACER { incr ::left_out($label,fill) }
            CORE_WELLTAP { incr ::left_out($label,tap) }
            BLOCK { dict set ::macros($label) [$inst getName] $inst }
            default { dict set found [$inst getName] $inst }
        }
    }
    return $found
}
set base_cells [cells $base base]
set revision_cells [cells $revision revision]

# CLOCK NETWORK
# Back from every clock pin of a register, clock gate or macro, through
# buffers, inverters and clock gates, up to the ports.
proc clock_cells {block} {
    global kind clock_pins
    set found {}
    set nets {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $clock_pins $master]} {
            continue
        }
        foreach pin [dict get $clock_pins $master] {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[info exists seen([$net getName])]} {
            continue
        }
        set seen([$net getName]) 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![info exists kind($master)]} {
                continue
            }
            switch $kind($master) {
                buffer {
                    dict set found [$inst getName] buffer
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                            lappend nets [$input getNet]
                        }
                    }
                }
                clock_gate {
                    dict set found [$inst getName] clock_gate
                    foreach pin [dict get $clock_pins $master] {
                        set input [$inst findITerm $pin]
                        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                            lappend nets [$input getNet]
                        }
                    }
                }
            }
        }
    }
    return $found
}
set base_tree [clock_cells $base]
set revision_tree [clock_cells $revision]

# COUNTS
set base_count [dict size $base_cells]
puts "base:     $::env(BASE_ODB)"
puts "revision: $::env(REVISION_ODB)"
puts "counted:  standard cells, antenna diodes included: $base_count in the base, [dict size $revision_cells] in the revision"
foreach label {base revision} {
    puts "left out: $::left_out($label,fill) fill cells, $::left_out($label,tap) tap cells and\
        [dict size $::macros($label)] macros in the $label"
}
if {!$base_count} {
    cannot_run "no standard cell in $::env(BASE_ODB)"
}

set added {}
set removed {}
set resized {}
set moved {}
dict for {name inst} $revision_cells {
    if {![dict exists $base_cells $name]} {
        lappend added $name
    }
}
dict for {name inst} $base_cells {
    if {![dict exists $revision_cells $name]} {
        lappend removed $name
        continue
    }
    set other [dict get $revision_cells $name]
    if {[[$inst getMaster] getName] ne [[$other getMaster] getName]} {
        lappend resized $name
    }
    if {[$inst getLocation] ne [$other getLocation] || [$inst getOrient] ne [$other getOrient]} {
        lappend moved $name
    }
}

# FROZEN CELLS
proc frozen_class {label names} {
    set count [llength $names]
    set missing {}
    set resized {}
    set moved {}
    foreach name $names {
        if {![dict exists $::revision_cells $name]} {
            lappend missing $name
            continue
        }
        set inst [dict get $::base_cells $name]
        set other [dict get $::revision_cells $name]
        if {[[$inst getMaster] getName] ne [[$other getMaster] getName]} {
            lappend resized $name
        }
        if {[$inst getLocation] ne [$other getLocation] || [$inst getOrient] ne [$other getOrient]} {
            lappend moved $name
        }
    }
    check {$count > 0} "$count $label in the base"
    check {[llength $missing] == 0} "[llength $missing] of $count $label removed[first $missing]"
    check {[llength $moved] == 0} "[llength $moved] of $count $label moved[first $moved]"
    check {[llength $resized] == 0} "[llength $resized] of $count $label resized[first $resized]"
}
set registers {}
set gates {}
dict for {name inst} $base_cells {
    set master [[$inst getMaster] getName]
    if {[info exists kind($master)] && $kind($master) eq "register"} {
        lappend registers $name
    }
}
set tree_buffers {}
dict for {name role} $base_tree {
    if {$role eq "clock_gate"} {
        lappend gates $name
    } else {
        lappend tree_buffers $name
    }
}
frozen_class "flops and latches" $registers
frozen_class "clock gates" $gates
frozen_class "clock buffers and inverters" $tree_buffers

set new_registers {}
foreach name $added {
    set master [[[dict get $revision_cells $name] getMaster] getName]
    if {[info exists kind($master)] && $kind($master) in {register clock_gate}} {
        lappend new_registers $name
    }
}
check {[llength $new_registers] == 0} "[llength $new_registers] flops, latches or clock gates added[first $new_registers]"
set new_tree {}
dict for {name role} $revision_tree {
    if {![dict exists $base_tree $name]} {
        lappend new_tree $name
    }
}
check {[llength $new_tree] == 0} "[llength $new_tree] cells added to the clock network[first $new_tree]"

set macro_changes {}
dict for {name inst} $::macros(base) {
    if {![dict exists $::macros(revision) $name]} {
        lappend macro_changes $name
        continue
    }
    set other [dict get $::macros(revision) $name]
    if {[$inst getLocation] ne [$other getLocation] || [$inst getOrient] ne [$other getOrient]} {
        lappend macro_changes $name
    }
}
check {[dict size $::macros(base)] == [dict size $::macros(revision)] && [llength $macro_changes] == 0} \
    "[dict size $::macros(base)] macros in place[first $macro_changes]"

# CHANGED SHARE
# A removed cell counts as a change, and a cell both resized and moved
# counts twice.
set changed [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
set share [expr {100.0 * $changed / $base_count}]
puts "FIGURE cells_added [llength $added]"
puts "FIGURE cells_removed [llength $removed]"
puts "FIGURE cells_resized [llength $resized]"
puts "FIGURE cells_moved [llength $moved]"
puts [format "FIGURE cells_changed_pct %.3f" $share]
puts "added: [llength $added][first $added]; removed: [llength $removed][first $removed]"
puts "resized: [llength $resized][first $resized]; moved: [llength $moved][first $moved]"
check {$share <= 4.0} [format "%d of %d standard cells added, removed, resized or moved (%.2f%%, at most 4%%)" \
    $changed $base_count $share]

if {$failures} {
    puts "VERDICT frozen FAIL: $failures failures"
    exit 1
}
puts [format "VERDICT frozen PASS: %d added, %d resized, %d moved (%.2f%% of %d)" [llength $added] \
    [llength $resized] [llength $moved] $share $base_count]
