// ----------------------------------------------------------------------------
// pcr_defines.vh   design-wide settings
// ----------------------------------------------------------------------------

// Multipliers per lane, 3 to 9
`ifndef PCR_LANE_MULTS
`define PCR_LANE_MULTS 9
`endif
