# ----------------------------------------------------------------------------
# floorplan.tcl   scoring lane outline, pins and supply grid
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is sized for the cells once they are scan flops, at the starting
# utilization, with the plan's height over width.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin_name [$master getName]]
    if {$twin ne ""} { set master [[ord::get_db] findMaster $twin] }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set row_height 2.72
set site_width 0.46
set core_area  [expr {$cell_area / $::utilization}]
set core_width [expr {$site_width * ceil(sqrt($core_area / $::aspect_ratio) / $site_width)}]
set core_height [expr {$row_height * ceil($core_width * $::aspect_ratio / $row_height)}]
lassign $::core_margin margin_x margin_y
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts "floorplan: cells [format %.0f $cell_area] um2 with scan, core [format %.2f $core_width] x [format %.2f $core_height] um"

initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::platform_dir/make_tracks.tcl
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Data and clock on the north edge toward the band, reset and scan on the
# south edge toward the die's test pins.
set north_pins {}
foreach pattern {clk bc_* hyp_* cfg_* res_*} {
    foreach port [get_ports $pattern] { lappend north_pins [get_name $port] }
}
set south_pins {}
foreach pattern {rst_n scan_en test_mode scan_in* scan_out*} {
    foreach port [get_ports $pattern] { lappend south_pins [get_name $port] }
}
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 10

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
