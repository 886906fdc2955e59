# ----------------------------------------------------------------------------
# unit_slack.tcl   setup endpoints of one stage at the slow corner
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/$::env(FLOW_DESIGN)/setup.tcl

set stage $::env(FLOW_STAGE)
load_stage $stage
set ::clock_tree_built [expr {$stage ni {floorplan place}}]
read_sdc $::sdc_file
switch $stage {
    place - cts { estimate_parasitics -placement }
    grt         { estimate_parasitics -global_routing }
    default     { read_spef $::build_dir/$stage.slow.spef }
}

# Every endpoint with its worst setup slack, for scripts/unit_slack.py
set out $::env(UNIT_SLACK_OUT)
with_output_to_variable text {
    report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3
}
set handle [open $out w]
puts $handle $text
close $handle
puts "unit_slack: endpoints of $stage written to $out"
