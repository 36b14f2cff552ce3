# UNIT PICTURE
# Registers are highlighted by unit (flat synthesis keeps only their names):
# stream A front end, stream B front end, level counters, corner turn A,
# corner turn B, reorder memory and read issue, frame packer, and the
# register file with the epoch controller and the APB bridge.
read_db $::env(IMAGE_ODB)

proc draw_units {} {
    set groups {
        {u_input_a.* u_crossbar_a.* u_requant_a.*}
        {u_input_b.* u_crossbar_b.* u_requant_b.*}
        {u_level_a.* u_level_b.*}
        {u_corner_a.*}
        {u_corner_b.*}
        {u_reorder_mem.* u_read_issue.*}
        {u_frame_packer.*}
        {u_regs.* u_epoch_ctrl.* u_apb_bridge.*}
    }
    set group 0
    foreach patterns $groups {
        foreach pattern $patterns {
            select -type Inst -name $pattern -highlight $group
        }
        incr group
    }

    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Highlight selected" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
    save_image -resolution [expr {$width / 1800.0}] $::env(IMAGE_PNG)
}

gui::show draw_units false
