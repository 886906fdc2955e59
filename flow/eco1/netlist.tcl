# ----------------------------------------------------------------------------
# netlist.tcl   ECO netlist with the base layout's scan chains and spares
# ----------------------------------------------------------------------------
#
# The patched RTL is synthesized as the base was. Its flops become scan flops
# and are stitched in the base's chain order, so that the layout keeps its
# chains, and the base's spare cells are added as they stand, so that the
# layout keeps them. Flops that the base lacks join the end of a chain of
# their clock.

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$::env(FLOW_DESIGN)/setup.tcl

set ::netlist $::env(ECO_SYNTH)
load_netlist
swap_scan_flops $::scan_enable_port
set block [ord::get_db_block]

# Output pin of each revision tie cell, HI or LO
set channel [open $::env(ECO_REVISION) w]
foreach inst [$block getInsts] {
    if {![string match "*u_revision.*" [$inst getName]]} continue
    foreach pin {HI LO} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [$net getITermCount] > 1} {
            puts $channel "[$inst getName] $pin"
        }
    }
}
close $channel

# ----------------------------------------------------------------------------
# Chains in the base's order
# ----------------------------------------------------------------------------

set base_order [dict create]
set chained [dict create]
set channel [open $::env(ECO_BASE_CHAINS)]
while {[gets $channel line] >= 0} {
    set words [split $line " "]
    set name [join [lrange $words 1 end] " "]
    dict lappend base_order [lindex $words 0] $name
    dict set chained $name 1
}
close $channel

set added [dict create]
dict for {clock ports} $::scan_chains {
    foreach inst [scan_flops_of_clock $clock] {
        if {![dict exists $chained [$inst getName]]} {
            dict lappend added [lindex $ports 0] $inst
            puts "eco netlist: new flop [$inst getName] joins the first chain of $clock"
        }
    }
}

set chains [dict create]
dict for {clock ports} $::scan_chains {
    foreach {scan_in scan_out} $ports {
        set flops {}
        foreach name [dict get $base_order $scan_in] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                puts "eco netlist: base flop $name is gone"
                continue
            }
            lappend flops $inst
        }
        # New flops go ahead of the last, which may hold a synchronizer's place
        if {[dict exists $added $scan_in]} {
            set flops [concat [lrange $flops 0 end-1] [dict get $added $scan_in] [lindex $flops end]]
        }
        stitch_chain $flops $scan_in $scan_out
        dict set chains $scan_in $flops
    }
}
write_chain_list $::env(ECO_CHAINS) $chains

# ----------------------------------------------------------------------------
# Spares of the base
# ----------------------------------------------------------------------------

# Spare instances and their tie nets are read from the base's netlist, where
# each spare input sits on its island's tie net and each output is open.
set db [ord::get_db]
set channel [open $::env(ECO_BASE_NETLIST)]
set text [read $channel]
close $channel
set spares 0
foreach {match master name pins} [regexp -all -inline {\n\s*(sky130_fd_sc_hd__\w+)\s+(spare_\S+)\s*\(([^;]*)\);} $text] {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin_match pin net_name} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
        set net_name [string trim $net_name]
        regsub {^\\} $net_name {} net_name
        if {$net_name eq ""} continue
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
        [$inst findITerm $pin] connect $net
    }
    incr spares
}
puts "eco netlist: $spares spare cells of the base"
global_connect

write_verilog $::env(ECO_NETLIST)
