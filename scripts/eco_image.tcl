# ----------------------------------------------------------------------------
# eco_image.tcl   picture of an ECO's cells over its top level
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

proc draw_image {} {
    # Cells without wires, the ECO's cells in yellow and the spares in blue
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    select -type Inst -name eco1_cell_* -highlight 0
    select -type Inst -name u_sprt_ctrl.u_bound.owed* -highlight 0
    select -type Inst -name u_sprt_ctrl.u_bound.restart* -highlight 0
    select -type Inst -name spare_* -highlight 3
    gui::clear_selections
    save_image -width 1000 $::env(IMAGE_OUT)
}

gui::show draw_image false
