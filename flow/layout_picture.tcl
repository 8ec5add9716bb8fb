foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# unit of an instance by its leading module path
proc unit_of {name} {
    set path [string map {\\ {}} $name]
    if {[regexp {^g_port\[[0-3]\]\.u_tt_port\.u_engine\.} $path]} {
        return 4
    }
    if {[regexp {^g_port\[([0-3])\]\.} $path -> port]} {
        return $port
    }
    if {![regexp {^(u_[a-z_]+)\.} $path -> module]} {
        return {}
    }
    switch -glob -- $module {
        u_csplit_matcher { return 6 }
        u_utmi_* -
        u_*_fifo { return 5 }
        default { return 7 }
    }
}

proc draw_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false

    # pins are drawn with their layers, the straps with TopMetal1
    foreach layer {Metal2 Metal3 TopMetal1} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Layers/TopMetal1" color "#404040"

    # only the VDD straps are drawn: with the VSS straps between them the picture passes 200 KB
    gui::set_display_controls "Nets/Ground" visible false

    # synthesis leaves the logic cells without a module path, so the flops, clock gates and SRAMs
    # carry the colours
    set counts [dict create 0 0 1 0 2 0 3 0 4 0 5 0 6 0 7 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set group [unit_of [$inst getName]]
        if {$group ne {}} {
            gui::highlight_inst [$inst getName] $group
            dict incr counts $group
        }
    }
    dict for {group count} $counts {
        if {$count == 0} {
            error "layout picture: no instance falls in colour group $group"
        }
    }
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}

# display controls and highlights need the GUI, which runs offscreen here
gui::show draw_picture false
