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

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Technology, cells and macros at one corner. The SRAM Liberty is the
# flow's run-time copy without the 0.04 ns pin limit, which stops repair;
# the SDC holds those pins to a limit that cells can meet.
proc read_views {} {
    read_lef $::platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $::platform_dir/lef/sky130_fd_sc_hd_merged.lef
    foreach name $::sram_names {
        read_lef $::pdk_ref/sky130_sram_macros/lef/$name.lef
    }
    foreach lef $::block_lefs {
        read_lef $lef
    }

    read_liberty $::pdk_ref/sky130_fd_sc_hd/lib/[dict get $::corner_libraries $::corner].lib
    foreach name $::sram_names {
        read_liberty $::views_dir/${name}_TT_1p8V_25C.lib
    }
    foreach lib $::block_libs {
        read_liberty [string map [list _slow.lib _$::corner.lib] $lib]
    }
}

proc read_constraints {} {
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

proc load_netlist {} {
    read_views
    read_verilog $::netlist
    link_design $::design
    read_constraints
}

proc load_stage {stage} {
    read_views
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

proc report_stage {stage} {
    set report $::build_dir/reports/$stage
    file mkdir $::build_dir/reports

    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report.setup.rpt
    report_checks -path_delay min -group_path_count 5  -digits 3 > $report.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
    report_design_area > $report.area.rpt

    set summary [open $report.summary w]
    puts $summary "stage        $stage"
    puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
    puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
    puts $summary "hold_wns_ns  [format %.3f [sta::worst_slack -min]]"
    puts $summary "area         [string trim [exec cat $report.area.rpt]]"
    close $summary
    puts [exec cat $report.summary]
}
