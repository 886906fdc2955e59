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

# Routed wires can break the slew and capacitance limits that the estimates
# at global route met, the long scan enable and test mode trees first.
pnr_repair_design_all -slew_margin 15 -cap_margin 15

# ----------------------------------------------------------------------------
# Clock balance on the routes
# ----------------------------------------------------------------------------

# The tree was balanced on estimates at placement, and its routes spread the
# register arrivals by about 0.7 ns at ss. The drivers of the registers are
# balanced again on the extracted routes by size alone. A delay cell in front
# would change the driver's input net, whose extracted wire would then no
# longer be timed.
source flow/lib/gates.tcl
source flow/lib/tree.tcl
set ::tree_parasitics extracted
set ::tree_delay_fronts 0
foreach prefix {clk reg_clk} {
    set drivers [built_leaf_drivers $prefix]
    puts "eco: $prefix, [llength $drivers] clock drivers balanced on the routes"
    balance_leaf_drivers $drivers slow $::tree_sink_slew $::tree_route_share
    foreach inst $drivers { $inst setDoNotTouch 1 }
}
foreach inst $::tree_cells { $inst setDoNotTouch 1 }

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
    sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2
    sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_4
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
# A gate copy of the largest size has no larger cell: it drives its group
# through a clock buffer placed at the centre of the group's clock pins. The
# group's registers come later by that buffer's delay, which the repairs
# below answer. Sign-off found 750 register clock pins behind 49 such copies
# at up to 198 ps of slew at tt without it.
set leaf_gate_buffer sky130_fd_sc_hd__clkbuf_8
set leaves_buffered 0
set leaves_sized 0
dict for {name master} $leaf_drivers {
    if {![dict exists $clock_buffer_steps $master]} {
        set inst [$block findInst $name]
        set gclk [$inst findITerm GCLK]
        if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
            puts "eco: clock leaf driver $name ($master) has no larger clock buffer"
            continue
        }
        set net [$gclk getNet]
        set count 0
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            incr count
            incr sum_x $x
            incr sum_y $y
        }
        if {$count == 0} continue
        set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        # The new names keep letters, digits, dots and underscores only, since
        # a bus index in them reached the parasitics escaped beyond reading.
        set plain [regsub -all {[^A-Za-z0-9_.]} [string map {\\ ""} $name] _]
        set buffer [$block findInst [get_name [insert_buffer -buffer_cell $leaf_gate_buffer -net [$net getName] \
            -location $location -buffer_name ${plain}_leaf -net_name ${plain}_leaf]]]
        $inst setDoNotTouch $kept
        [[$buffer findITerm X] getNet] setSigType CLOCK
        $buffer setDoNotTouch 1
        puts "eco: clock gate $name ($master) drives its $count clock pins through [$buffer getName]"
        incr leaves_buffered
        continue
    }
    # The designed tree's cells are kept from repairs, and lifted here only
    set inst [$block findInst $name]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells $name] [dict get $clock_buffer_steps $master]
    $inst setDoNotTouch $kept
    puts "eco: clock leaf $name from $master to [dict get $clock_buffer_steps $master]"
    incr leaves_sized
}

puts "eco: $port_buffers input buffers, [dict size $ranges] nets given layers, $leaves_sized clock leaves sized up, $leaves_buffered gate copies buffered"

# ----------------------------------------------------------------------------
# Timing after the clock edits
# ----------------------------------------------------------------------------

# The balance and the leaf sizes move register arrivals by up to a few
# tenths of a nanosecond, more than the margins that repair kept at global
# route, so setup and hold are repaired again. Changed nets are timed
# without their wires here, which the small margins cover.
pnr_repair_setup $::eco_setup_margin
repair_timing -hold -hold_margin $::eco_hold_margin

# ----------------------------------------------------------------------------
# Hold at the output pins
# ----------------------------------------------------------------------------

# Flat timing, with one corner loaded and the lanes in the netlist, reads an
# output's hold against the register nearest the mean arrival, and read the
# pose outputs up to 0.16 ns worse than this session does (run
# signoff-trees-1: -0.014 ns at ff against +0.145 ns here), since the buffered
# gate copies moved that register behind a path with less in common with
# the launch. An output below 0.25 ns of hold slack here gets a delay cell
# ahead of its pin-side buffer; these outputs have over 4 ns of setup slack.
set output_delays 0
foreach port [get_ports -filter "direction==output"] {
    set slack [get_property $port slack_min]
    if {$slack eq "" || $slack >= 0.25} continue
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} continue
    set plain [regsub -all {[^A-Za-z0-9_]} [get_full_name $port] _]
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
        -load_pins [list [get_pins [[$driver getInst] getName]/A]] \
        -buffer_name ${plain}_hold -net_name ${plain}_hold
    incr output_delays
}
puts "eco: $output_delays output pins given a delay cell for hold"

# ----------------------------------------------------------------------------
# Spare islands beyond the reach
# ----------------------------------------------------------------------------

# The islands are planned at placement, and the tree and every later repair
# place buffers without regard to them. A logic cell that now stands beyond
# the reach of an island gets an island of its own beside it, built as at
# placement: one tie cell holds every input low and each flop takes the
# clock net of the nearest register of its region. The centre of an island
# is taken for each of its spares, so the reach here keeps a margin for the
# island's spread and its legalization.
set island_reach [ord::microns_to_dbu [expr {$::spare_reach - 15.0}]]
set island_serve [ord::microns_to_dbu [expr {$::spare_reach - $::spare_margin}]]

proc box_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set island_cells [dict create]
set islands_of_region [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_(.+)_([0-9]+))_[a-z0-9]+_[0-9]+$} [$inst getName] -> stem region index]
            || [regexp {^(spare_(.+)_([0-9]+))_tie$} [$inst getName] -> stem region index]} {
        dict lappend island_cells $stem [box_centre $inst]
        dict set islands_of_region $region [expr {max($index,
            [expr {[dict exists $islands_of_region $region] ? [dict get $islands_of_region $region] : 0}])}]
    }
}
set island_centres {}
dict for {stem centres} $island_cells {
    set xs [lmap point $centres { lindex $point 0 }]
    set ys [lmap point $centres { lindex $point 1 }]
    lappend island_centres [list [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] \
        [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
}

proc within {centres x y reach} {
    foreach centre $centres {
        lassign $centre u v
        if {abs($u - $x) + abs($v - $y) <= $reach} { return 1 }
    }
    return 0
}

set beyond {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    if {[regexp {tapvpwrvgnd|diode|decap|fill|conb} $master]} continue
    lassign [box_centre $inst] x y
    if {![within $island_centres $x $y $island_reach]} { lappend beyond [list $inst $x $y] }
}

# Registers of each region, for the spare flops' clocks
source flow/lib/scan.tcl
set region_flops [dict create]
foreach inst [$block getInsts] {
    set region [spare_region $inst]
    if {$region eq "" || [string match spare_* [$inst getName]] || [$inst findITerm Q] eq "NULL"} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} continue
    dict lappend region_flops $region [list {*}[box_centre $inst] $clock $inst]
}

set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set island_layout [list [list tie [$db findMaster $::spare_tie]]]
foreach {kind master_name count} $::spare_mix {
    for {set number 1} {$number <= $count} {incr number} {
        lappend island_layout [list ${kind}_$number [$db findMaster $master_name]]
    }
}

set eco_islands 0
while {[llength $beyond]} {
    lassign [lindex $beyond 0] first x y

    # The island takes the region and clock of the nearest register
    set best ""
    set best_distance 0
    dict for {region flops} $region_flops {
        foreach flop $flops {
            lassign $flop u v clock register
            set distance [expr {abs($u - $x) + abs($v - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $region $clock $register]
                set best_distance $distance
            }
        }
    }
    lassign $best region clock_net register

    # The flops then join the leaf net of that region and clock whose driver
    # stands nearest. A leaf that is still driven from farther than 100 um
    # gets the next larger clock buffer, since its routed slew was judged
    # without the island. One island took a leaf whose clkbuf_4 stood 250 um
    # away, and the leaf's five clock pins had up to 171 ps of slew at tt
    # against the limit of 150 ps.
    set root [clock_root $register]
    lassign [box_centre [[$clock_net getFirstOutput] getInst]] u v
    set leaf_distance [expr {abs($u - $x) + abs($v - $y)}]
    foreach flop [dict get $region_flops $region] {
        lassign $flop - - clock register
        set driver [$clock getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [box_centre [$driver getInst]] u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$distance < $leaf_distance && [clock_root $register] eq $root} {
            set clock_net $clock
            set leaf_distance $distance
        }
    }
    set leaf [[$clock_net getFirstOutput] getInst]
    set leaf_master [[$leaf getMaster] getName]
    if {$leaf_distance > [ord::microns_to_dbu 100.0] && [dict exists $clock_buffer_steps $leaf_master]} {
        replace_cell [get_cells [$leaf getName]] [dict get $clock_buffer_steps $leaf_master]
        puts "eco: clock leaf [$leaf getName] from $leaf_master to [dict get $clock_buffer_steps $leaf_master] for an island of $region"
    }
    set index [expr {[dict exists $islands_of_region $region] ? [dict get $islands_of_region $region] + 1 : 1}]
    dict set islands_of_region $region $index
    set stem spare_${region}_$index

    set x [expr {min(max($x, [$core xMin] + 20 * $row_height), [$core xMax] - 20 * $row_height)}]
    set y [expr {min(max($y, [$core yMin] + 2 * $row_height), [$core yMax] - 2 * $row_height)}]
    set low [odb::dbNet_create $block ${stem}_lo]
    set offset 0
    set row 0
    foreach cell $island_layout {
        lassign $cell suffix master
        set inst [odb::dbInst_create $block $master ${stem}_$suffix]
        $inst setLocation [expr {$x + $offset}] [expr {$y + ($row - 2) * $row_height}]
        $inst setPlacementStatus PLACED
        set row [expr {($row + 1) % 4}]
        if {$row == 0} { set offset [expr {$offset + [$master getWidth]}] }
        if {$suffix eq "tie"} {
            [$inst findITerm LO] connect $low
            $inst setDoNotTouch 1
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $low
            }
        }
        if {![string match *_dfrtp_* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    $low setDoNotTouch 1
    incr eco_islands
    puts "eco: spare island $stem at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) for [[lindex [lindex $beyond 0] 0] getName]"

    lappend island_centres [list $x $y]
    set beyond [lmap cell $beyond {
        lassign $cell inst u v
        if {abs($u - $x) + abs($v - $y) <= $island_serve} continue
        set cell
    }]
}
global_connect
puts "eco: $eco_islands spare islands added beyond the reach"
