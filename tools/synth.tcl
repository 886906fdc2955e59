# ----------------------------------------------------------------------------
# synth.tcl   synthesis of one level for the layout flow
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

set settings [dict create blackbox "" blackbox_lib "" threads 8 effort high]
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    dict set settings $key $value
}
foreach key {top out sdc files} {
    if {![dict exists $settings $key]} { error "synth.tcl: $key= is missing" }
}
set top  [dict get $settings top]
set out  [dict get $settings out]
file mkdir $out

set_thread_count [dict get $settings threads]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set pdk_ref      $::env(PDK_ROOT)/sky130A/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_names   {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# The slow corner comes first because it sets the units. The SRAMs have a
# typical view only and come last.
read_liberty $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach name $sram_names {
    read_liberty $pdk_ref/sky130_sram_macros/lib/${name}_TT_1p8V_25C.lib
}
if {[dict get $settings blackbox_lib] ne "" && [file exists [dict get $settings blackbox_lib]]} {
    read_liberty [dict get $settings blackbox_lib]
}

read_lef -tech $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach name $sram_names {
    read_lef -library $pdk_ref/sky130_sram_macros/lef/$name.lef
}
flow_source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Probe and low-power cells are not for logic. Scan flops are swapped in by
# the layout flow, so synthesis maps to their plain twins, and flops whose
# scan twin is slow (enable flops) or missing are kept out.
set_dont_use -quiet {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dfbb*
    sky130_fd_sc_hd__dfrtn_*
    sky130_fd_sc_hd__dl*
    sky130_fd_sc_hd__sdl*
}
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their names and stored values, so that the sign-off RTL
# check and the equivalence checker can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $top -include rtl]
if {[dict get $settings blackbox] ne ""} {
    lappend rtl_options -blackbox [dict get $settings blackbox]
}
if {[dict exists $settings defines]} {
    foreach define [dict get $settings defines] {
        lappend rtl_options -define $define
    }
}
read_rtl {*}$rtl_options {*}[dict get $settings files]

read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

# High effort keeps the better of two builds; at 10 ns the medium build left
# the top's solver and pose paths about 0.1 ns short after routing.
synthesize -effort [dict get $settings effort] -stages $out/stages

write_netlist $out/netlist.v
write_register_record $out/registers.tsv

report_results                 > $out/results.rpt
report_cell_usage              > $out/cells.rpt
report_estimate -path_count 4  > $out/estimate.rpt
report_checks -path_count 20   > $out/paths.rpt
