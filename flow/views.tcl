# ----------------------------------------------------------------------------
# views.tcl   abstract and timing views of a finished level
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/$::env(FLOW_DESIGN)/setup.tcl

file mkdir $::build_dir/views

# The model would count the port driver into every arc, so the views are
# written from a copy of the constraints without set_driving_cell.
set channel [open $::sdc_file]
set lines [split [read $channel] \n]
close $channel
set ::sdc_file $::build_dir/views/$::design.views.sdc
set channel [open $::sdc_file w]
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} { puts $channel $line }
}
close $channel

# One corner is loaded per session, or every view gets the slow corner's
# clock-to-output.
set ::clock_tree_built 1
load_stage final
extract_corners $::build_dir/views/$::design

write_timing_model -library_name ${::design}_$::corner $::build_dir/views/${::design}_$::corner.lib
if {$::corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::build_dir/views/$::design.lef
}
