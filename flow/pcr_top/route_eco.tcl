# ----------------------------------------------------------------------------
# route_eco.tcl   registration engine edits on the routed database
# ----------------------------------------------------------------------------
#
# Sourced by flow/eco.tcl inside an incremental global route. Each edit
# answers a sign-off item that the routed top broke.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Input buffers
# ----------------------------------------------------------------------------

# Every input but the clocks meets a buffer first (sign-off's port check).
# Hold repair after placement put logic back on some port nets, so each
# port is checked again here.
set port_buffers [buffer_bare_inputs port_buffer_eco]

# ----------------------------------------------------------------------------
# Antennas into blocks
# ----------------------------------------------------------------------------

# The SRAMs' and lanes' input pins give the router no room for a diode near
# them. A net that breaks the rule at a block pin is kept to the layers at
# which the driver's diffusion joins it: below met5 for via4 and met5, at
# met3 and below for via3 and met3, and above met2 but for the way into its
# pins for met1 and met2. Both the router's own report and OpenROAD's are
# read, since the router's passes a piece of metal that only a higher layer
# joins to the driver.
set ranges [dict create]
foreach report [list $::build_dir/reports/eco.antenna_before.rpt $::build_dir/reports/route.antenna_open.rpt] {
    set channel [open $report]
    set net_name ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> net_name]} continue
        if {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} continue
        if {![string match *VIOLATED* $line] || $net_name eq ""} continue
        set net [$block findNet $net_name]
        set into_block 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock] && [$iterm getIoType] eq "INPUT"} { set into_block 1 }
        }
        if {!$into_block} continue
        lassign [expr {[dict exists $ranges $net_name] ? [dict get $ranges $net_name] : [list $::min_routing_layer $::max_routing_layer]}] bottom top
        if {$layer in {via4 met5}} { set top met4 }
        if {$layer in {via3 met3}} { set top met3 }
        if {$layer in {met1 via met2}} { set bottom met3 }
        dict set ranges $net_name [list $bottom $top]
    }
    close $channel
}
# Their wires go, so that both routers lay them anew within the range.
dict for {net_name range} $ranges {
    pnr_net_layers [list $net_name] {*}$range
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "eco: net $net_name kept to [join $range -]"
}

# ----------------------------------------------------------------------------
# Slew and load on the extracted routes
# ----------------------------------------------------------------------------

# The scan enable and test mode trees are constant in every mode, so the
# repairs after placement passed over them, and their routed wires broke the
# slew limit. They are repaired with the case analysis lifted, together with
# any other net over a limit.
unset_case_analysis [get_ports {scan_en test_mode}]
pnr_repair_design_all -slew_margin 15 -cap_margin 15
read_sdc $::sdc_file

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# Sign-off holds register clock pins to 150 ps of slew at the typical
# corner. On the routed top that figure is about 0.61 times the slow
# corner's, where the session times, so a leaf whose registers see over
# 0.22 ns at ss (about 135 ps at tt) gets the next larger clock buffer.
set clock_buffer_steps {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
set leaf_limit 0.22
set leaf_drivers [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $leaf_limit} continue
    set net [$block findNet [get_name [get_nets -of_objects $pin]]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    dict set leaf_drivers [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]
}
set leaves_sized 0
dict for {name master} $leaf_drivers {
    if {![dict exists $clock_buffer_steps $master]} {
        puts "eco: clock leaf driver $name ($master) has no larger clock buffer"
        continue
    }
    replace_cell [get_cells $name] [dict get $clock_buffer_steps $master]
    puts "eco: clock leaf $name from $master to [dict get $clock_buffer_steps $master]"
    incr leaves_sized
}

puts "eco: $port_buffers input buffers, [dict size $ranges] nets given layers, $leaves_sized clock leaves sized up"
