# ----------------------------------------------------------------------------
# pnr_eco_hooks.tcl   ECO steps that use the router's own options
# ----------------------------------------------------------------------------

# Detailed route of the nets that a metal-only ECO changed. Antenna faults of
# the new wires are cured by metal bridges alone, with no diode or repeater.
# Another router must add no cell here either.
proc pnr_route_metal_only {args} {
    detailed_route -bridge_antennas {*}$args
}
