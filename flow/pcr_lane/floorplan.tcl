# ----------------------------------------------------------------------------
# floorplan.tcl   scoring lane outline, pins and supply grid
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline is release 1.3's, so that the lane keeps its slot in the top.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin_name [$master getName]]
    if {$twin ne ""} { set master [[ord::get_db] findMaster $twin] }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

lassign [pin_list_outline $::pin_list] die_width die_height
lassign $::core_margin margin_x margin_y
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
puts "floorplan: cells [format %.0f $cell_area] um2 with scan, core [format %.2f $core_width] x [format %.2f $core_height] um,\
 [format %.1f [expr {100.0 * $cell_area / ($core_width * $core_height)}]]% filled"

initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::platform_dir/make_tracks.tcl
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Data and clock on the north edge toward the band, reset and scan on the
# south edge toward the die's test pins, each where release 1.3 has it
place_pins_from_list $::pin_list

# ----------------------------------------------------------------------------
# Taps and supply grid
# ----------------------------------------------------------------------------

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect

# Straps run north to south on met4, which the top reaches from met5.
set_voltage_domain -power VPWR -ground VGND
define_pdn_grid -name lane_grid -pins met4
add_pdn_stripe -grid lane_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid lane_grid -layer met4 -width 1.60 -pitch 27.60 -offset 13.80
add_pdn_connect -grid lane_grid -layers {met1 met4}
pdngen
