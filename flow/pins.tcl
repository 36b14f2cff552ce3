set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set ::die_width [expr {[$die xMax] / 1e3}]
set ::die_height [expr {[$die yMax] / 1e3}]
set core_left [expr {[$core xMin] / 1e3}]
set core_right [expr {[$core xMax] / 1e3}]
set core_bottom [expr {[$core yMin] / 1e3}]
set core_top [expr {[$core yMax] / 1e3}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Ports of one pattern, buses in bit order.
proc ports {args} {
    set names {}
    foreach pattern $args {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            error "pins.tcl: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Spread pins evenly from one point to another along an edge, on the track
# grid of the edge's layer (Metal2 north and south, Metal3 east and west).
proc place_row {names edge from to} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
    set index 0
    foreach name $names {
        set position [expr {$from + $index * $step}]
        switch $edge {
            north - south {
                set x [expr {round($position / 0.48) * 0.48}]
                set y [expr {$edge eq "north" ? $::die_height : 0.0}]
                place_pin -pin_name $name -layer Metal2 -location [list $x $y] \
                    -pin_size {0.3 1.0} -force_to_die_boundary
            }
            east - west {
                set x [expr {$edge eq "east" ? $::die_width : 0.0}]
                set y [expr {round($position / 0.42) * 0.42}]
                place_pin -pin_name $name -layer Metal3 -location [list $x $y] \
                    -pin_size {1.0 0.3} -force_to_die_boundary
            }
        }
        incr index
    }
}

# NORTH: FILTER BANK AND CORE CLOCK
# Each stream runs west to east in lane order, valid and phase first.
set middle [expr {$core_left + $core_width / 2}]
set stream_a [ports pfb_a_valid pfb_a_phase* pfb_a_data*]
set stream_b [ports pfb_b_valid pfb_b_phase* pfb_b_data*]
place_row $stream_a north [expr {$core_left + 40}] [expr {$middle - 40}]
place_row [ports clk] north $middle $middle
place_row $stream_b north [expr {$middle + 40}] [expr {$core_right - 40}]

# SOUTH: TIMING NEIGHBOR
set pps_x [expr {$core_left + 0.1 * $core_width}]
place_row [ports tim_pps] south $pps_x $pps_x

# EAST: FRAME STREAM
# The lowest 190 um of the edge, so that the port registers sit within 200 um
# of the south-east corner and also serve the revision B pins on the south
# edge. Spread over the lower 45% of the edge, the registers followed the pins
# up to 300 um from the corner.
set frame [ports fs_tdata* fs_tvalid fs_tlast fs_tready]
place_row $frame east [expr {$core_bottom + 10}] [expr {$core_bottom + 190}]

# WEST: RESETS, APB AND SCAN
set west [ports rst_n apb_presetn apb_pclk apb_psel apb_penable apb_pwrite apb_paddr* \
    apb_pwdata* apb_prdata* apb_pready apb_pslverr scan_mode scan_en scan_in* scan_out*]
place_row $west west [expr {$core_bottom + 20}] [expr {$core_top - 20}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins.tcl: ports without a side: $unplaced"
}
