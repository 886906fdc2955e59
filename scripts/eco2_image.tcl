# ----------------------------------------------------------------------------
# eco2_image.tcl   picture of the spares that a metal-only ECO used
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Used spares and the nets that the ECO changed, one name a line
proc names_of {path kind} {
    set names {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set words [split [string trim $line]]
        if {$kind eq "cells"} {
            lappend names [lindex $words 0]
        } elseif {[lindex $words 0] eq "changed"} {
            lappend names [lindex $words 1]
        }
    }
    close $channel
    return $names
}

proc draw_image {} {
    # Cells and the changed nets only: spares in magenta, the used ones in
    # red, the changed nets in green
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    set used [names_of $::env(IMAGE_SPARES) cells]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        select -type Inst -name $name -highlight [expr {$name in $used ? 1 : 3}]
    }
    foreach name [names_of $::env(IMAGE_NETS) nets] {
        select -type Net -name $name -highlight 0
    }
    gui::clear_selections
    save_image -width 1000 $::env(IMAGE_OUT)
    save_image -area $::env(IMAGE_AREA) -width 1000 $::env(IMAGE_ZOOM)
}

gui::show draw_image false
