# fs_tready back on the east edge, where the base has it
read_db $::env(REVISION_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set y [expr {round(([[$block getCoreArea] yMin] / 1e3 + 190) / 0.42) * 0.42}]
place_pin -pin_name fs_tready -layer Metal3 -location [list [expr {[$die xMax] / 1e3}] $y] \
    -pin_size {1.0 0.3} -force_to_die_boundary
write_db $::env(BAD_ODB)
