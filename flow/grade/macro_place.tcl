source [file join [file dirname [file dirname [info script]]] blockages.tcl]

# CAPTURE REGISTERS AT THEIR PINS
# At 7.8125 ns the SRAM's A_DOUT leaves under 1 ns at the slow corner, and the
# placer pulls the capture registers up to 600 um along the channel towards
# the read mux. Each register is placed FIRM in the two rows next to its
# macro's edge, under its own A_DOUT pin, before global placement, so that
# the placer and the tree builder work round them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [$core xMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc row_orient {block y x} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
            return [$row getOrient]
        }
    }
    error "macro_place.tcl: no row at y [expr {$y / 1e3}] x [expr {$x / 1e3}]"
}

set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        # pins face north: the two rows above the macro's halo row
        set first [expr {int(ceil(double([$box yMax] - [$core yMin]) / $row_height)) + 1}]
        set rows [list $first [expr {$first + 1}]]
    } else {
        # pins face south: the two rows below the macro's halo row
        set last [expr {int(([$box yMin] - [$core yMin]) / $row_height) - 2}]
        set rows [list $last [expr {$last - 1}]]
    }
    foreach iterm [$inst getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        foreach sink [$net getITerms] {
            set register [$sink getInst]
            if {![string match *capture* [$register getName]] || ![$sink isInputSignal]} {
                continue
            }
            set width [[$register getMaster] getWidth]
            set x [expr {$core_left + round(double($pin_x - $width / 2 - $core_left) / $site_width) * $site_width}]
            set y [expr {[$core yMin] + [lindex $rows [expr {$bit % 2}]] * $row_height}]
            $register setOrient [row_orient $block $y $x]
            $register setLocation $x $y
            $register setPlacementStatus FIRM
            incr placed
        }
    }
}
puts "Capture registers: $placed placed at their pins"
if {$placed != 256} {
    error "macro_place.tcl: placed $placed capture registers, not 256"
}
