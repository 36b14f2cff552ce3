foreach name {ODB LEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "abstract.tcl: $name is not set"
    }
}
read_db $::env(ODB)

# Every layer that the block uses is blocked whole, so the top routes over
# it on TopMetal2 only.
write_abstract_lef -bloat_occupied_layers $::env(LEF)
