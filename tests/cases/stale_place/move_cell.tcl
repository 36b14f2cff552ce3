# One cell of the APB bridge moved by one site, so that the copy no longer
# has the cells that the placement's record describes.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    if {[string match u_apb_bridge.* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        lappend names [$inst getName]
    }
}
if {![llength $names]} {
    puts "move_cell: no cell of u_apb_bridge in $::env(PLACED_ODB)"
    exit 1
}
set inst [$block findInst [lindex [lsort $names] 0]]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 480}] $y
puts "move_cell: [$inst getName] moved from $x to [expr {$x + 480}]"
write_db $::env(BAD_ODB)
