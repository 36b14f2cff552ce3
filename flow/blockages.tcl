set block [ord::get_db_block]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / 1e3}]
set core_bottom [expr {[$core yMin] / 1e3}]

set lower {}
set upper {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
        continue
    }
    set box [$inst getBBox]
    set outline [list [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] \
        [expr {[$box xMax] / 1e3}] [expr {[$box yMax] / 1e3}]]
    if {[$inst getOrient] eq "MX"} {
        lappend lower $outline
    } else {
        lappend upper $outline
    }
}
set lower [lsort -real -index 0 $lower]
set upper [lsort -real -index 0 $upper]
set channel_bottom [lindex $lower 0 3]
set channel_top [lindex $upper 0 1]
set array_left [lindex $lower 0 0]
set array_right [lindex $lower end 2]
set array_top [lindex $upper 0 3]

# CHANNELS BETWEEN COLUMNS
# Soft blockages keep the placer out of the gaps, which carry the vertical
# wires from the north band to the lower row's pins, since the macros block
# Metal1 to Metal4.
for {set column 0} {$column < 3} {incr column} {
    set left [lindex $lower $column 2]
    set right [lindex $lower [expr {$column + 1}] 0]
    create_blockage -region [list $left $core_bottom $right $array_top] -soft
}

# MOUTHS OF THE INNER CHANNEL
# The channel itself holds the capture registers and delay cells at the
# macro pins. Its two ends are kept clear for the wires that enter it.
set mouth 40.0
create_blockage -region [list [expr {$array_left - $mouth}] $channel_bottom \
    [expr {$array_left + $mouth}] $channel_top] -soft
create_blockage -region [list [expr {$array_right - $mouth}] $channel_bottom \
    [expr {$array_right + $mouth}] $channel_top] -soft

# SOUTH-EAST CORNER
# A strip along the eastern 600 um of the south edge, where the revision B
# frame stream pins go, is kept at low density for the buffers that the
# revision adds. The global placer leaves such a box empty. A 150 um square in
# the corner pushed the frame stream registers 250 to 300 um away from it, so
# the strip is kept low and leaves the east edge free for them.
set strip_length 600.0
set strip_height 60.0
create_blockage -region [list [expr {$core_right - $strip_length}] $core_bottom \
    $core_right [expr {$core_bottom + $strip_height}]] -max_density 30
