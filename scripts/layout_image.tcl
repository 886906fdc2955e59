# ----------------------------------------------------------------------------
# layout_image.tcl   picture of a placed level, and its congestion map
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_lefs    [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*_32x*_8.lef]

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [concat $sram_lefs $::env(IMAGE_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

proc draw_images {} {
    # Cells, macros and pins, without the supply grid that hides them
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -width 1000 $::env(IMAGE_OUT)

    # Congestion comes from this tool's own global route, run once the view
    # is up so that the heat map receives it.
    if {[info exists ::env(IMAGE_CONGESTION)]} {
        set_routing_layers -signal met1-met5
        global_route -allow_congestion
        gui::set_heatmap Routing rebuild
        gui::set_display_controls "Instances/StdCells/*" visible false
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
        save_image -width 1000 $::env(IMAGE_CONGESTION)
    }
}

gui::show draw_images false
