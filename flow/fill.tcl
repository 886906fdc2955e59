# ----------------------------------------------------------------------------
# fill.tcl   filler cells and metal fill of one level
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/$::env(FLOW_DESIGN)/setup.tcl

load_stage [routed_stage]

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

filler_placement $::filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------

density_fill -rules $::platform_dir/fill.json

# The platform's rules fill met5 too, which belongs to the level above.
set top_level [[[ord::get_db_tech] findLayer $::max_routing_layer] getRoutingLevel]
set removed 0
foreach fill [[ord::get_db_block] getFills] {
    if {[[$fill getTechLayer] getRoutingLevel] > $top_level} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
puts "fill: $removed shapes above $::max_routing_layer removed"

save_stage fill
