# SPARE CELL PICTURE
# Free spares in the first highlight colour and spares that drive a net, as
# after a metal-only change, in the second.
read_db $::env(IMAGE_ODB)

proc draw_spares {} {
    set used {}
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_tielo"} {
            continue
        }
        set drives 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set drives 1
            }
        }
        if {$drives} {
            lappend used [$inst getName]
        } else {
            lappend free [$inst getName]
        }
    }
    foreach name $free {
        select -type Inst -name $name -highlight 0
    }
    foreach name $used {
        select -type Inst -name $name -highlight 3
    }

    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Highlight selected" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
    save_image -resolution [expr {$width / 1800.0}] $::env(IMAGE_PNG)
    puts "spare_image: [llength $used] spares in use"
}

gui::show draw_spares false
