# ----------------------------------------------------------------------------
# flat_timing.tcl   flat timing of the top with its four lanes
# ----------------------------------------------------------------------------

set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set top_sdc   $::env(FLAT_TOP_SDC)
set lane_sdc_file $::env(FLAT_LANE_SDC)
set build     $::env(FLAT_BUILD)
set out       $::env(FLAT_OUT)
set lib_dir   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir  $::env(FLAT_VIEWS)
set lanes     {u_lane0 u_lane1 u_lane2 u_lane3}
set top_dir   [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "$build/pcr_top"}]
file mkdir $out

# ----------------------------------------------------------------------------
# Views of one corner
# ----------------------------------------------------------------------------

set corner_lib [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
read_liberty $lib_dir/sky130_fd_sc_hd__${corner_lib}.lib
foreach lib [glob $sram_dir/sky130_sram_*_TT_1p8V_25C.lib] {
    read_liberty $lib
}

read_verilog $build/pcr_lane/final.v
read_verilog $top_dir/final.v
link_design pcr_top

set ::clock_tree_built 1
read_sdc $top_sdc

# ----------------------------------------------------------------------------
# Parasitics of both levels
# ----------------------------------------------------------------------------

read_spef $top_dir/final.$corner.spef
foreach lane $lanes {
    read_spef -path $lane $build/pcr_lane/final.$corner.spef
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# The timer gives slack in seconds
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack  [expr {[sta::worst_slack_cmd min] * 1e9}]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $out/hold.rpt
report_checks -path_delay max -through [get_pins u_lane*/bc_data*] -group_path_count 2 > $out/setup_into_lanes.rpt
report_checks -path_delay max -through [get_pins u_lane*/res_*] -group_path_count 2 > $out/setup_out_of_lanes.rpt
report_checks -path_delay min -through [get_pins u_lane*/hyp_data*] -group_path_count 2 > $out/hold_into_lanes.rpt

# Each report across a lane boundary must hold a path; an empty one means
# that its pins matched nothing, and fails the check.
set empty_reports {}
foreach name {setup_into_lanes setup_out_of_lanes hold_into_lanes} {
    set channel [open $out/$name.rpt]
    set text [read $channel]
    close $channel
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} { lappend empty_reports $name }
}

# ----------------------------------------------------------------------------
# Lane port budgets
# ----------------------------------------------------------------------------

# The lane is closed with its SDC's input and output delay against the mean
# clock arrival at its own registers. Each instance must see its inputs no
# later than that and deliver its outputs within the rest of the period.
# In shift one budget covers every port.
set lane_sdc [open $lane_sdc_file]
set lane_sdc_text [read $lane_sdc]
close $lane_sdc
proc sdc_budget {text pattern} {
    if {![regexp "set_(?:input|output)_delay\\s+\\{\\*\\}\\\$core_edge\\s+-max\\s+(\[0-9.\]+)\\s+$pattern" $text -> value]} {
        error "flat_timing: no budget for '$pattern' in $::lane_sdc_file"
    }
    return $value
}
if {![regexp {create_clock -name clk -period ([0-9.]+)} $lane_sdc_text -> period_ns]} {
    error "flat_timing: no period in $lane_sdc_file"
}
set data_budget_ns [sdc_budget $lane_sdc_text {\$lane_inputs}]
if {$mode eq "shift"} {
    set output_limit_ns [expr {$period_ns - [sdc_budget $lane_sdc_text {\$lane_outputs}]}]
    set groups [list \
        input  {bc_* hyp_* cfg_*} $data_budget_ns \
        input  {scan_in*} $data_budget_ns \
        input  {scan_en} $data_budget_ns \
        input  {rst_n} $data_budget_ns \
        output {res_*} $output_limit_ns \
        output {scan_out*} $output_limit_ns]
} else {
    # scan_en is low here, so scan_in and scan_en reach no timed path inside
    # the lane, and only scan_out, a register's output, is judged.
    set groups [list \
        input  {bc_* hyp_* cfg_*} $data_budget_ns \
        input  {rst_n} report \
        output {res_*} [expr {$period_ns - [sdc_budget $lane_sdc_text {\$lane_outputs}]}] \
        output {scan_out*} [expr {$period_ns - [sdc_budget $lane_sdc_text {\[get_ports scan_out\*\]}]}]]
}
puts "flat_timing: $mode mode, lane data budget $data_budget_ns ns of a $period_ns ns period"

# Mean clock arrival at the registers of one lane instance
proc mean_clock_arrival_of {prefix} {
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string first $prefix [get_full_name $pin]] != 0} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "flat_timing: no register clock pins under $prefix"
    }
    return [expr {$total / $count}]
}

proc worst_arrival {pins} {
    set worst -1e9
    foreach pin $pins {
        foreach property {arrival_max_rise arrival_max_fall} {
            set value [get_property $pin $property]
            if {$value ne "" && $value ne "INF" && $value > $worst} {
                set worst $value
            }
        }
    }
    return $worst
}

set failures 0
set report [open $out/lane_budgets.txt w]
puts $report [format "%-10s %-6s %-18s %10s %10s %8s" instance side pins used_ns limit_ns verdict]
foreach lane $lanes {
    set lane_mean [mean_clock_arrival_of $lane/]
    foreach {side patterns limit} $groups {
        set pins {}
        foreach pattern $patterns { lappend pins {*}[get_pins -quiet $lane/$pattern] }
        if {![llength $pins]} {
            error "flat_timing: no pins $patterns on $lane"
        }
        set worst [worst_arrival $pins]
        # A pin group held constant in this mode has no arrival
        if {$worst == -1e9} {
            puts $report [format "%-10s %-6s %-18s %10s %10s %8s" $lane $side [join $patterns ,] - $limit constant]
            continue
        }
        set used [expr {$worst - $lane_mean}]
        # The reset's arrival is given, and left to the flat paths
        if {$limit eq "report"} {
            puts $report [format "%-10s %-6s %-18s %10.3f %10s %8s" $lane $side [join $patterns ,] $used - report]
            continue
        }
        set verdict [expr {$used <= $limit ? "pass" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        puts $report [format "%-10s %-6s %-18s %10.3f %10.3f %8s" $lane $side [join $patterns ,] $used $limit $verdict]
    }
}
close $report

set summary [open $out/summary.txt w]
puts $summary "mode          $mode"
puts $summary "corner        $corner"
puts $summary "setup_wns_ns  [format %.3f $setup_slack]"
puts $summary "hold_wns_ns   [format %.3f $hold_slack]"
puts $summary "lane_budget_failures $failures"

puts $summary "empty_reports [llength $empty_reports]"
close $summary

if {$setup_slack < 0 || $hold_slack < 0 || $failures > 0 || [llength $empty_reports] > 0} {
    puts [format "FLAT TIMING FAIL: setup %.3f ns, hold %.3f ns, %d lane budgets missed, reports without a path: %s" \
        $setup_slack $hold_slack $failures [expr {[llength $empty_reports] ? [join $empty_reports] : "none"}]]
    exit 1
}
puts [format "FLAT TIMING PASS: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
