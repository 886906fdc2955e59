# ----------------------------------------------------------------------------
# handoff_check.tcl   read the hand-off views back into timing
# ----------------------------------------------------------------------------

set dir      $::env(HANDOFF_CHECK_DIR)
set design   $::env(HANDOFF_DESIGN)
set set_name $::env(HANDOFF_SET)
set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)
set timing   $::env(HANDOFF_TIMING)
set tag      "$set_name $mode $corner"
set platform $::env(FLOW_HOME)/platforms/sky130hd
set pdk_ref  $::env(PDK_ROOT)/sky130A/libs.ref
set srams    {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set library  [dict get {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $corner]

proc record {text} { puts "readback  $::tag  $text" }

# Every file must exist and hold something before a tool is given it
proc handoff_file {name} {
    set path $::dir/$name
    if {![file exists $path] || [file size $path] == 0} {
        record "FAIL $name is missing or empty"
        exit 1
    }
    return $path
}

# ----------------------------------------------------------------------------
# Abstracts and timing views
# ----------------------------------------------------------------------------

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach name $srams {
    read_lef $pdk_ref/sky130_sram_macros/lef/$name.lef
}
read_lef [handoff_file pcr_lane.lef]

read_liberty $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
foreach name $srams {
    read_liberty $pdk_ref/sky130_sram_macros/lib/${name}_TT_1p8V_25C.lib
}
read_liberty [handoff_file pcr_lane_$corner.lib]

# The abstract of the level and its timing view must agree pin for pin with
# its netlist, so the top's own views are read in the lane's sessions, where
# no module of that name is linked.
set abstracts [list pcr_lane]
if {$design eq "pcr_lane"} {
    read_lef [handoff_file pcr_top.lef]
    read_liberty [handoff_file pcr_top_$corner.lib]
    lappend abstracts pcr_top
}

foreach name $abstracts {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        record "FAIL no macro $name in $name.lef"
        exit 1
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    set lib_cell [get_lib_cells -quiet */$name]
    if {[llength $lib_cell] != 1} {
        record "FAIL no cell $name in ${name}_$corner.lib"
        exit 1
    }
    set lib_pins [llength [get_lib_pins -of_objects $lib_cell]]
    set width  [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    record [format "lef %s %.2f x %.2f um, %d signal pins; lib %s_%s %d pins" \
        $name $width $height $signal_pins $name $corner $lib_pins]
    if {$signal_pins != $lib_pins} {
        record "FAIL $name.lef has $signal_pins signal pins and ${name}_$corner.lib $lib_pins"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------

read_verilog [handoff_file $design.v]
link_design $design
set ports [llength [get_ports *]]

# Signal pins of the level's own abstract, counted in its text
set channel [open [handoff_file $design.lef]]
set lef_text [read $channel]
close $channel
set lef_pins [llength [regexp -all -inline -line {^  PIN \S+} $lef_text]]
set supply_pins [llength [regexp -all -inline -line {^    USE (?:POWER|GROUND) ;} $lef_text]]
if {$ports != $lef_pins - $supply_pins} {
    record "FAIL $design.v has $ports ports and $design.lef [expr {$lef_pins - $supply_pins}] signal pins"
    exit 1
}

read_spef [handoff_file $design.$corner.spef]
read_sdc [handoff_file $set_name.$mode.$corner.sdc]

# Unused adder outputs have no net and tie cells drive constants, so only a
# driver of a timed load without parasitics counts.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    record "FAIL the parasitic annotation report could not be read"
    exit 1
}
set missing 0
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property [get_lib_cells -of_objects [$pin instance]] name] in {sky130_fd_sc_hd__conb_1}} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr missing }
}
record "netlist $design.v $ports ports, spef $design.$corner.spef $unannotated unannotated drivers, $missing of them with loads"
if {$missing > 0} {
    record "FAIL $missing loaded drivers have no parasitics in $design.$corner.spef"
    exit 1
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1.0 || abs($hold) > 1.0} {
    record "FAIL report_checks gives no slack (setup $setup, hold $hold)"
    exit 1
}
set setup [expr {$setup * 1e9}]
set hold  [expr {$hold * 1e9}]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# Port slacks against those of the working SDC on the routed layout. A
# hand-off slack may be lower, but never higher by more than the tolerance,
# or a parent budgeting from the file is promised time the block lacks.
set tolerance 0.02
set working {}
set channel [open $timing/$set_name.$mode.$corner.slack]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} { dict set working {*}$line }
}
close $channel

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set failures 0
set optimistic {}
set compared {}
foreach {name side through} [list \
        input_setup  max [list -from $inputs] \
        input_hold   min [list -from $inputs] \
        output_setup max [list -to $outputs] \
        output_hold  min [list -to $outputs]] {
    set worst ""
    foreach path [find_timing_paths -path_delay $side {*}$through -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq "" || ![dict exists $working $name]} {
        record "FAIL no $name path to compare"
        exit 1
    }
    set reference [dict get $working $name]
    set difference [expr {$worst - $reference}]
    lappend compared [format "%s %.3f (working %.3f, %+.3f)" $name $worst $reference \
        [expr {round($difference * 1000) / 1000.0}]]
    if {$worst < 0} { incr failures }
    if {$difference > $tolerance} {
        lappend optimistic [format "%s %.3f ns under the hand-off SDC against %.3f ns under the working SDC, %.3f ns optimistic" \
            $name $worst $reference $difference]
    }
}
record [format "slack setup %.3f hold %.3f ns; ports %s" $setup $hold [join $compared ", "]]

foreach line $optimistic {
    record "FAIL $line"
}
if {[llength $optimistic]} {
    exit 1
}
if {$setup < 0 || $hold < 0 || $failures > 0} {
    record "FAIL negative slack under the hand-off SDC"
    exit 1
}
record "pass"
