# ----------------------------------------------------------------------------
# views.tcl   abstract and timing views of a placed level
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/$::env(FLOW_DESIGN)/setup.tcl

load_stage place

# The model would count the port driver into every arc, so the ports are
# driven ideally here. One corner is loaded per session, or every view gets
# the slow corner's clock-to-output.
set_input_transition 0.0 [all_inputs]
estimate_parasitics -placement

file mkdir $::build_dir/views
write_timing_model -library_name ${::design}_$::corner $::build_dir/views/${::design}_$::corner.lib
if {$::corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::build_dir/views/$::design.lef
}
