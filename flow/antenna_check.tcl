# ----------------------------------------------------------------------------
# antenna_check.tcl   antenna check of a routed DEF in OpenROAD
# ----------------------------------------------------------------------------

# The router's own check credits a driver's diffusion to a piece of metal at
# a block pin that only a higher layer joins to the driver, so it passed nets
# that sign-off's check fails. This session reads the routed DEF in OpenROAD
# and writes the report that the routed ECO reads as well.

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(ANTENNA_LEFS) {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)

set nets [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "antenna: $nets nets over the rule"
