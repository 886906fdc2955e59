# ----------------------------------------------------------------------------
# spares_fault.tcl   placed level with one spare island broken
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/$::env(FLOW_DESIGN)/setup.tcl

load_stage place
set block [ord::get_db_block]

# The first island of the first region: one input off the tie, one output
# driving a net, and one gate left free for repair
set tie ""
foreach inst [$block getInsts] {
    if {[string match spare_*_tie [$inst getName]]} { set tie $inst; break }
}
if {$tie eq ""} { error "spares_fault: no spare island in the database" }
set stem [string range [$tie getName] 0 end-4]

# A cell or net kept from repair can't be rewired, so each is released for
# its edit and kept again.
set nand [$block findInst ${stem}_nand2_1]
set low  [[$nand findITerm A] getNet]
$nand setDoNotTouch 0
$low setDoNotTouch 0
[$nand findITerm A] disconnect
$nand setDoNotTouch 1
$low setDoNotTouch 1

set inverter [$block findInst ${stem}_inv_1]
$inverter setDoNotTouch 0
[$inverter findITerm Y] connect [odb::dbNet_create $block ${stem}_fault]
$inverter setDoNotTouch 1

[$block findInst ${stem}_xor2_1] setDoNotTouch 0

write_db $::build_dir/spares_fault.odb
puts "spares_fault: broke island $stem"
