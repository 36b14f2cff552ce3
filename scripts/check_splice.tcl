# SPLICE CHECK
# flow/m1/splice.tcl, which carries the held route's wiring back into the
# metal revision's database, replays every regular net of a routed
# database from that database's own DEF (SPLICE_DEF, written here unless
# given), and the DEF written after the replay must equal the first, byte
# for byte. SPLICE_DEF names a changed DEF for the bad case, which must fail.
foreach name {SPLICE_ODB SPLICE_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check_splice.tcl: $name is not set"
    }
}
source [file dirname [file normalize [info script]]]/../flow/m1/splice.tcl
read_db $::env(SPLICE_ODB)
set block [ord::get_db_block]
file mkdir $::env(SPLICE_DIR)
set before $::env(SPLICE_DIR)/before.def
set after $::env(SPLICE_DIR)/after.def
write_def $before
set source_def [expr {[info exists ::env(SPLICE_DEF)] && $::env(SPLICE_DEF) ne "" ? $::env(SPLICE_DEF) : $before}]
set routes [def_routes $source_def]
set count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    odb::dbWire_destroy [$net getWire]
    replay $block $net [dict get $routes [$net getName]]
    incr count
}
write_def $after
set fh [open $before]
set text_before [read $fh]
close $fh
set fh [open $after]
set text_after [read $fh]
close $fh
if {$text_before ne $text_after} {
    puts "FAIL  splice: the DEF after replaying $count nets from $source_def differs from the database's own"
    exit 1
}
puts "PASS  splice: $count nets replayed from $source_def, DEF equal byte for byte"
