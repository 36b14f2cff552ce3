# HELD ROUTE (one round, a scratch session of flow/m1/eco.tcl)
# The patched design from its DEF (the routed database itself crashes when
# its nets are made special). Every net but those in route_nets.txt becomes
# special wiring with its own shapes, so that the router takes them as
# fixed, and the listed nets lose their wires and are routed on Metal1 to
# Metal3 alone. Writes routed.def, drc.rpt and freed.txt in HELD_DIR.
foreach name {HELD_DIR M1_DIR M1_HELD_ITERATIONS TECH_LEF SC_LEF ADDITIONAL_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "held_route.tcl: $name is not set"
    }
}
set dir $::env(HELD_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $dir/patched.def
set block [ord::get_db_block]
source $::env(M1_DIR)/splice.tcl
set def_text [def_routes $dir/patched.def]

# NETS TO ROUTE
set touched [dict create]
set fh [open $dir/route_nets.txt]
foreach name [split [string trim [read $fh]] "\n"] {
    dict set touched $name 1
}
close $fh

# HELD NETS
# Each shape of a held net's wire becomes a special box, a via at the
# via's own point (checked against the shape). A held net whose wiring lies
# on Metal1 to Metal3 alone, and which is no clock net and has no
# non-default rule, may be freed by a later round.
set held 0
set shapes 0
set ::patches 0
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set ::lower_only [dict create]
set upper {Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        continue
    }
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    set lower 1
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set point [$path_shape cget -point]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set box [odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE]
                    foreach layer_name [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]] {
                        if {$layer_name in $upper} {
                            set lower 0
                        }
                    }
                    if {[$box xMin] != [$shape xMin] || [$box yMin] != [$shape yMin] ||
                        [$box xMax] != [$shape xMax] || [$box yMax] != [$shape yMax]} {
                        error "held_route.tcl: via of [$net getName] at [$point getX] [$point getY] moved"
                    }
                } else {
                    if {[[$shape getTechLayer] getName] in $upper} {
                        set lower 0
                    }
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
        }
        # odb's path iterator leaves out RECT patches, so they are read
        # from the net's DEF text
        set tech [[$block getDb] getTech]
        set text [dict get $def_text [$net getName]]
        set rects [regexp -all -inline \
            {(\S+)(?: TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $text]
        if {[llength $rects] / 8 != [regexp -all {RECT} $text]} {
            error "held_route.tcl: a RECT of [$net getName] was not read"
        }
        foreach {all layer_name x y dx1 dy1 dx2 dy2} $rects {
            if {[$tech findLayer $layer_name] eq "NULL"} {
                error "held_route.tcl: a RECT of [$net getName] names no layer: $all"
            }
            odb::dbSBox_create $swire [$tech findLayer $layer_name] [expr {$x + $dx1}] [expr {$y + $dy1}] \
                [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
            incr shapes
            incr ::patches
            if {$layer_name in $upper} {
                set lower 0
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    if {$lower && [$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
        dict set ::lower_only [$net getName] 1
    }
    incr held
}
puts "held_route.tcl: $held nets held as special wiring, $shapes shapes ($::patches RECT patches); [dict size $touched] nets to route"
puts "held_route.tcl: [dict size $::lower_only] held nets lie on Metal1 to Metal3 alone"

# ROUTE
# One round. A held neighbour in a violation is listed as free when its
# wiring lies on Metal1 to Metal3 alone, and the caller runs a new round
# with it among the nets to route, so that the upper metals stay as they
# are.
proc violating_pairs {report} {
    set pairs {}
    set fh [open $report]
    foreach line [split [read $fh] "\n"] {
        if {[regexp {srcs: (.*)$} $line -> srcs]} {
            set names {}
            foreach src [regexp -all -inline {\S+} $srcs] {
                if {[regexp {^net:(.+)$} $src -> name]} {
                    lappend names $name
                }
            }
            lappend pairs $names
        }
    }
    close $fh
    return $pairs
}
set_routing_layers -signal Metal1-Metal3
set_global_routing_layer_adjustment Metal1-Metal3 0.3
global_route -allow_congestion -congestion_report_file $dir/congestion.rpt
detailed_route -droute_end_iter $::env(M1_HELD_ITERATIONS) -output_drc $dir/drc.rpt -verbose 1
set freed {}
set blocked {}
set pairs [violating_pairs $dir/drc.rpt]
foreach names $pairs {
    foreach name $names {
        if {[dict exists $touched $name]} {
            continue
        }
        if {[dict exists $::lower_only $name]} {
            if {[lsearch -exact $freed $name] < 0} {
                lappend freed $name
            }
        } elseif {[lsearch -exact $blocked $name] < 0} {
            lappend blocked $name
        }
    }
}
puts "held_route.tcl: [llength $pairs] violations, [llength $freed] neighbours to free: $freed"
puts "held_route.tcl: [llength $blocked] neighbours on the upper metals in violations: $blocked"
set fh [open $dir/freed.txt w]
puts -nonewline $fh [join $freed "\n"]
close $fh
set violations [check_antennas -report_file $dir/antennas.log]
puts "held_route.tcl: $violations antenna violations"
write_def $dir/routed.def
