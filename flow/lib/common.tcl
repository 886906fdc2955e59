# ----------------------------------------------------------------------------
# common.tcl   views, loading and saving of one level
# ----------------------------------------------------------------------------

set ::platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set ::pdk_ref      $::env(PDK_ROOT)/sky130A/libs.ref
set ::sram_names   {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set ::build_dir    $::env(FLOW_BUILD)
set ::views_dir    $::env(FLOW_VIEWS)

# Timing corner of the session; stages run at the slow one
set ::corner_libraries {
    slow    sky130_fd_sc_hd__ss_100C_1v60
    typical sky130_fd_sc_hd__tt_025C_1v80
    fast    sky130_fd_sc_hd__ff_n40C_1v95
}
set ::corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]

# Of the kit's cells only conb_1 and and2_0 break npc.2 beside some
# neighbours (all 174 such pairs of the library hold one of the two), so every
# legalisation keeps a site free on either side of them.
set ::padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# Spare islands for metal-only fixes. Each island holds these 13 usable
# cells, by kind, cell and count, and one tie cell that holds their inputs.
# The usable spares make 1% of the placed cells.
set ::spare_mix {
    inv   sky130_fd_sc_hd__inv_2   2
    buf   sky130_fd_sc_hd__buf_2   2
    nand2 sky130_fd_sc_hd__nand2_2 2
    nor2  sky130_fd_sc_hd__nor2_2  2
    a21oi sky130_fd_sc_hd__a21oi_2 1
    mux2  sky130_fd_sc_hd__mux2_2  1
    xor2  sky130_fd_sc_hd__xor2_2  1
    dfrtp sky130_fd_sc_hd__dfrtp_1 2
}
set ::spare_share 0.01
set ::spare_tie   sky130_fd_sc_hd__conb_1

# A register belongs to the region that its name gives: at the top the unit
# instance, in the lane the first group of ::spare_regions that matches.
proc spare_region {inst} {
    if {[$inst findITerm CLK] eq "NULL"} { return "" }
    set name [$inst getName]
    if {[info exists ::spare_regions]} {
        foreach {region patterns} $::spare_regions {
            foreach pattern $patterns {
                if {[string match $pattern $name]} { return $region }
            }
        }
        return ""
    }
    if {[regexp {^u_([a-z0-9_]+)\.} $name -> unit]} { return $unit }
    return ""
}

set_thread_count $::env(FLOW_THREADS)

# Steps that need the router's own commands or options
source $::env(FLOW_HOOKS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Technology, cells and macros at one corner, or at several for the
# stages that repair both. The SRAM Liberty is the flow's run-time copy
# without the 0.04 ns pin limit, which stops repair; the SDC holds those pins
# to a limit that cells can meet.
proc read_views {{corners ""}} {
    if {$corners eq ""} { set corners [list $::corner] }
    set ::session_corners $corners

    read_lef $::platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $::platform_dir/lef/sky130_fd_sc_hd_merged.lef
    foreach name $::sram_names {
        read_lef $::pdk_ref/sky130_sram_macros/lef/$name.lef
    }
    foreach lef $::block_lefs {
        read_lef $lef
    }

    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set scope [corner_option $corner]
        read_liberty {*}$scope $::pdk_ref/sky130_fd_sc_hd/lib/[dict get $::corner_libraries $corner].lib
        foreach name $::sram_names {
            read_liberty {*}$scope $::views_dir/${name}_TT_1p8V_25C.lib
        }
        foreach lib $::block_libs {
            read_liberty {*}$scope [string map [list _slow.lib _$corner.lib] $lib]
        }
    }
}

# Commands name a corner only where the session holds several
proc corner_option {corner} {
    expr {[llength $::session_corners] > 1 ? [list -corner $corner] : {}}
}

proc read_constraints {} {
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
}

# Extraction rules of each corner, from the kit's calibrated sets
set ::extraction_rules {
    slow    max
    typical nom
    fast    min
}

# Each corner of the session gets its own extraction, which is kept as SPEF
# beside the stage.
proc extract_corners {spef_stem} {
    foreach corner $::session_corners {
        set rules [dict get $::extraction_rules $corner]
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
        write_spef $spef_stem.$corner.spef
        read_spef {*}[corner_option $corner] $spef_stem.$corner.spef
    }
}

# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------

# The outline and signal pins of release 1.3, from its committed pin list,
# so that every grade drops into the same slot
proc pin_list_outline {list_file} {
    set handle [open $list_file]
    set text [read $handle]
    close $handle
    if {![regexp -line {^# macro \S+ size ([0-9.]+) by ([0-9.]+) origin 0\.000 0\.000$} $text -> width height]} {
        error "pin list $list_file: no outline line"
    }
    list $width $height
}

# Pins are drawn as fixed shapes on the die edge. The list gives centres to
# a nanometre, so an odd size is put back flush with its edge.
proc place_pins_from_list {list_file} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set die [$block getDieArea]
    set handle [open $list_file]
    set placed [dict create]
    while {[gets $handle line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#" || [string match "pin,*" $line]} continue
        set fields [split $line ,]
        if {[llength $fields] != 10} { close $handle; error "pin list $list_file: bad line '$line'" }
        lassign $fields name direction use layer_name edge order x y width height
        if {$use ni {SIGNAL CLOCK}} continue
        set bterm [$block findBTerm $name]
        set layer [$tech findLayer $layer_name]
        if {$bterm eq "NULL" || $layer eq "NULL"} { close $handle; error "pin list $list_file: no port $name or layer $layer_name" }
        if {[dict exists $placed $name]} { close $handle; error "pin list $list_file: $name has two shapes" }
        set half_width  [expr {round($width * $dbu) / 2.0}]
        set half_height [expr {round($height * $dbu) / 2.0}]
        set x_low  [expr {int(round($x * $dbu - $half_width))}]
        set x_high [expr {$x_low + int(round($width * $dbu))}]
        set y_low  [expr {int(round($y * $dbu - $half_height))}]
        set y_high [expr {$y_low + int(round($height * $dbu))}]
        switch -- $edge {
            south { set y_low 0; set y_high [expr {int(round($height * $dbu))}] }
            north { set y_high [$die yMax]; set y_low [expr {$y_high - int(round($height * $dbu))}] }
            west  { set x_low 0; set x_high [expr {int(round($width * $dbu))}] }
            east  { set x_high [$die xMax]; set x_low [expr {$x_high - int(round($width * $dbu))}] }
            default { close $handle; error "pin list $list_file: $name is on no edge ($edge)" }
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x_low $y_low $x_high $y_high
        $bpin setPlacementStatus FIRM
        dict set placed $name 1
    }
    close $handle
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $placed [$bterm getName]]} { error "pin list $list_file: port [$bterm getName] is not listed" }
    }
    puts "pins: [dict size $placed] signal pins placed from $list_file"
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

proc load_netlist {} {
    read_views
    read_verilog $::netlist
    link_design $::design
    read_constraints

    # Revision tie cells stay as drawn, so that one metal change flips a bit
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "*u_revision.*" [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

proc load_stage {stage {corners ""}} {
    read_views $corners
    read_db $::build_dir/$stage.odb
    read_constraints
}

# The database carries the stage on, the DEF feeds pictures and sign-off,
# and the netlist feeds the equivalence check.
proc save_stage {stage} {
    write_db      $::build_dir/$stage.odb
    write_def     $::build_dir/$stage.def
    write_verilog $::build_dir/$stage.v
}

# The global router writes no report when it ends clean, and otherwise
# repeats the markers kept in the database from earlier routes, so both are
# removed before the route that counts.
proc clear_congestion {report} {
    file delete $report
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}

# Markers in a report of the global or detailed router, one for each gcell
# edge over capacity or each rule broken
proc marker_count {report} {
    if {![file exists $report]} { return 0 }
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# Parasitics come from the placement, the global routes or an extraction
# that the stage has already read.
proc report_stage {stage {parasitics placement} {extra_figures {}}} {
    set report $::build_dir/reports/$stage
    file mkdir $::build_dir/reports

    if {$parasitics ne "extracted"} {
        estimate_parasitics -$parasitics
    }
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report.setup.rpt
    report_checks -path_delay min -group_path_count 5  -digits 3 > $report.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
    report_design_area > $report.area.rpt
    report_cell_usage  > $report.cells.rpt

    set figures [list stage $stage]
    foreach corner $::session_corners {
        set scope [corner_option $corner]
        lappend figures setup_wns_$corner [format %.3f [sta::worst_slack -max {*}$scope]]
        lappend figures setup_tns_$corner [format %.3f [sta::total_negative_slack -max {*}$scope]]
        lappend figures hold_wns_$corner  [format %.3f [sta::worst_slack -min {*}$scope]]
        lappend figures hold_tns_$corner  [format %.3f [sta::total_negative_slack -min {*}$scope]]
    }
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} { incr cells }
    }
    lappend figures cells $cells
    lappend figures area  [string trim [exec cat $report.area.rpt]]
    lappend figures {*}$extra_figures

    set summary [open $report.summary w]
    foreach {name value} $figures {
        puts $summary [format "%-20s %s" $name $value]
    }
    close $summary
    puts [exec cat $report.summary]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Gives each input port but the clocks a buffer of its own where its net
# reaches anything but a buffer, and returns the count. The buffers are kept
# from later repairs.
proc buffer_bare_inputs {buffer_name} {
    set buffer_masters {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_name $source] }
    }
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set bare 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[[$iterm getInst] getMaster] getName]
            set buffered 0
            foreach pattern $buffer_masters {
                if {[string match $pattern $master]} { set buffered 1 }
            }
            if {!$buffered} { set bare 1 }
        }
        if {!$bare} continue
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [$net getName] \
            -buffer_name $buffer_name -net_name [$net getName]_buffered]
        set_dont_touch $buffer
        puts "ports: input buffer on [$bterm getName]"
        incr count
    }
    return $count
}

# Pin-side buffers of a partition. Every input but the clocks gets a buffer
# of its own and every output keeps the one that buffer_ports gave it; each is
# moved next to its pin, legalised and then held FIRM, and it and its port net
# are kept from later repairs. A parent then sees one gate and a short wire
# behind each pin, which its abstract states.
proc place_port_buffers {buffer_cell} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_name $source] }
    }

    set ::port_buffers {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getName] in $clock_ports} continue
        switch [$bterm getIoType] {
            INPUT {
                set name [get_name [insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
                    -buffer_name pin_input -net_name [$net getName]_pin]]
                set inst [$block findInst $name]
            }
            OUTPUT {
                set inst [[$net getFirstOutput] getInst]
            }
            default continue
        }
        move_next_to_pin $inst $bterm
        set_dont_touch [list [get_cells [$inst getName]] [get_nets [$net getName]]]
        lappend ::port_buffers $inst $bterm
    }

    set_placement_padding -masters $::padded_masters -left 1 -right 1
    detailed_placement
    foreach {inst bterm} $::port_buffers {
        $inst setPlacementStatus FIRM
    }
    puts "ports: [expr {[llength $::port_buffers] / 2}] pin-side buffers placed"
}

proc move_next_to_pin {inst bterm} {
    set block [ord::get_db_block]
    set die  [$block getDieArea]
    set core [$block getCoreArea]
    set pin  [$bterm getBBox]
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Distance from each port's pin to its pin-side buffer, written as a report;
# one farther than the reach stops the stage.
proc check_port_buffers {report reach} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_name $source] }
    }
    set channel [open $report w]
    set worst 0.0
    set far 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ni {INPUT OUTPUT} || [$bterm getName] in $clock_ports} continue
        set cells {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                lappend cells [$iterm getInst]
            }
        }
        if {[llength $cells] == 0} continue
        set pin [$bterm getBBox]
        set distance 0.0
        foreach inst $cells {
            set box [$inst getBBox]
            set dx [expr {abs(([$box xMin] + [$box xMax]) - ([$pin xMin] + [$pin xMax])) / 2.0}]
            set dy [expr {abs(([$box yMin] + [$box yMax]) - ([$pin yMin] + [$pin yMax])) / 2.0}]
            set distance [expr {max($distance, [ord::dbu_to_microns [expr {round($dx + $dy)}]])}]
        }
        set worst [expr {max($worst, $distance)}]
        set flag [expr {[llength $cells] == 1 && $distance <= $reach ? "" : "  FAR"}]
        if {$flag ne ""} { incr far }
        puts $channel [format "%-28s %-6s %3d %8.2f%s" [$bterm getName] [$bterm getIoType] [llength $cells] $distance $flag]
    }
    close $channel
    puts "ports: farthest pin-side cell [format %.2f $worst] um, $far ports over $reach um or with more than one cell"
    return $far
}

# The stage that fill takes: the ECO's where the level has one
proc routed_stage {} {
    expr {[info exists ::route_eco] ? "eco" : "route"}
}
