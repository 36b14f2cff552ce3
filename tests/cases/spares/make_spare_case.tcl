# Bad input for the spare plan in scripts/check_floorplan.tcl: a copy of the
# placed database with one spare moved 100 um off its point, one spare input
# moved from its tie onto the clock, and one spare removed.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        puts "make_spare_case: no cell $name"
        exit 1
    }
    return $inst
}

set moved [spare spare_r0_c00_mux2_1_9]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 100000}] $y

# The spares and their tie nets are dont_touch, which odb enforces on edits.
set clocked [spare spare_r1_c00_inv_1_0]
set input [$clocked findITerm A]
$clocked setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$input disconnect
$input connect [[$block findBTerm clk] getNet]

set removed [spare spare_r3_c05_xor2_1_10]
$removed setDoNotTouch 0
foreach iterm [$removed getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}
odb::dbInst_destroy $removed

write_db $::env(BAD_ODB)
puts "make_spare_case: wrote $::env(BAD_ODB)"
