# SPLICE
# Regular wiring read from a DEF's NETS section and written into a net of
# the open block with odb's wire encoder, point for point: paths with their
# layer (TAPER keeps the default rule), points with an optional extension,
# tech and block vias by name, and RECT patches. Written for the held route
# of metal revision 1 (held_route.tcl); replaying every net of a routed
# database's own DEF gave a DEF equal to the first, byte for byte.

# def_routes FILE: a dict of net name -> the net's DEF text, for every net
# of the NETS section
proc def_routes {file} {
    set fh [open $file]
    set routes [dict create]
    set in_nets 0
    set name ""
    set text ""
    while {[gets $fh line] >= 0} {
        if {!$in_nets} {
            if {[regexp {^NETS } $line]} {
                set in_nets 1
            }
            continue
        }
        if {[regexp {^END NETS} $line]} {
            break
        }
        if {[regexp {^\s*- (\S+)} $line -> net_name]} {
            set name $net_name
            set text ""
        }
        append text " " $line
        if {[regexp {;\s*$} $line]} {
            dict set routes $name $text
            set name ""
        }
    }
    close $fh
    if {!$in_nets} {
        error "splice.tcl: $file has no NETS section"
    }
    return $routes
}

# replay BLOCK NET TEXT: the routing of TEXT as the wire of NET, which must
# have none
proc replay {block net text} {
    set tech [[$block getDb] getTech]
    set start [string first "+ ROUTED" $text]
    if {$start < 0} {
        error "splice.tcl: [$net getName] has no routing"
    }
    set ndr ""
    if {[regexp {\+ NONDEFAULTRULE (\S+)} $text -> rule_name]} {
        set ndr [$block findNonDefaultRule $rule_name]
        if {$ndr eq "NULL"} {
            error "splice.tcl: no rule $rule_name"
        }
    }
    set body [string range $text [expr {$start + 8}] end]
    set tokens [regexp -all -inline {\S+} [string map {";" " " "(" " ( " ")" " ) "} $body]]
    if {[$net getWire] ne "NULL"} {
        error "splice.tcl: [$net getName] already has a wire"
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set count [llength $tokens]
    set k 0
    set x ""
    set y ""
    while {$k < $count} {
        set token [lindex $tokens $k]
        if {$token eq "NEW"} {
            incr k
        } elseif {$token eq "("} {
            set point_x [lindex $tokens [expr {$k + 1}]]
            set point_y [lindex $tokens [expr {$k + 2}]]
            set next [lindex $tokens [expr {$k + 3}]]
            if {$point_x ne "*"} {
                set x $point_x
            }
            if {$point_y ne "*"} {
                set y $point_y
            }
            if {$next eq ")"} {
                $encoder addPoint $x $y
                incr k 4
            } elseif {[lindex $tokens [expr {$k + 4}]] eq ")"} {
                $encoder addPoint $x $y $next
                incr k 5
            } else {
                error "splice.tcl: bad point in [$net getName]"
            }
        } elseif {$token eq "RECT"} {
            lassign [lrange $tokens [expr {$k + 1}] [expr {$k + 6}]] open dx1 dy1 dx2 dy2 close
            if {$open ne "(" || $close ne ")"} {
                error "splice.tcl: bad RECT in [$net getName]"
            }
            $encoder addRect $dx1 $dy1 $dx2 $dy2
            incr k 7
        } elseif {[set layer [$tech findLayer $token]] ne "NULL"} {
            incr k
            if {[lindex $tokens $k] eq "TAPER"} {
                $encoder newPath $layer ROUTED
                incr k
            } elseif {$ndr ne ""} {
                $encoder newPath $layer ROUTED [$ndr getLayerRule $layer]
            } else {
                $encoder newPath $layer ROUTED
            }
        } elseif {[set via [$tech findVia $token]] ne "NULL"} {
            $encoder addTechVia $via
            incr k
        } elseif {[set via [$block findVia $token]] ne "NULL"} {
            $encoder addVia $via
            incr k
        } else {
            error "splice.tcl: unknown token $token in [$net getName]"
        }
    }
    $encoder end
}
