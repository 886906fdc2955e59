# ----------------------------------------------------------------------------
# eco.tcl   registration engine timing repair after placement
# ----------------------------------------------------------------------------

# Input buffers
# Sign-off wants a buffer between each switching port and its logic. Every
# input but the clocks gets one where its net reaches anything else; the
# address bits below 2 are not read and have no net.
buffer_bare_inputs input_port_buffer

# Reset synchronizers
# In scan shift each reset reaches its synchronizer straight from the pin,
# and the flops' removal time of 0.63 ns left the control reset 0.3 ns and
# the core reset 0.7 ns short at the slow corner, since the synchronizers'
# clock comes late from the tree. A delay cell in front of both stages of
# each covers that, and the functional mode bounds both pins only by their
# 10 ns crossing limit.
# Repair may have split a reset net already, so the pins go by net.
foreach {sync name} {u_reg_reset_sync reg_reset u_core_reset_sync core_reset} {
    set by_net [dict create]
    foreach pin [get_pins $sync.stage*/RESET_B] {
        dict lappend by_net [get_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net pins} $by_net {
        set reset_delay [insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
            -load_pins $pins -buffer_name ${name}_delay -net_name ${name}_delayed]
        set_dont_touch $reset_delay
    }
}

# Scan enable and test mode trees
# Both are constant in every mode, so repair passed over their nets, and
# scan_en reached its 7,700 flops with over 1 ns of slew. They are repaired
# once here with the case analysis lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
read_sdc $::sdc_file

# Setup repair keeps register names and reset gates, so that the equivalence
# checker still pairs every register.
pnr_keep_reset_gates
pnr_repair_setup 0.05 -skip_gate_cloning

# Repair gives nearly every lane input a driver of its own, and legalizing
# packed these into four full rows above the lanes, where their wires to
# the pins ran out of vertical tracks. Padding spreads them over twice the
# rows.
set lane_drivers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "pcr_lane"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
            dict set lane_drivers [[$driver getInst] getName] 1
        }
    }
}
set_placement_padding -instances [get_cells [dict keys $lane_drivers]] -left 3 -right 3
detailed_placement
set_placement_padding -instances [get_cells [dict keys $lane_drivers]] -left 0 -right 0
puts "eco: [dict size $lane_drivers] lane input drivers spread"
