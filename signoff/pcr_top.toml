# ----------------------------------------------------------------------------
# pcr_top.toml   sign-off configuration of the registration engine
# ----------------------------------------------------------------------------
include  = "signoff/pcr_top.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/pcr_top/synth/netlist.v"
def   = "build/pcr_top/final.def"
gds   = "build/pcr_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/pcr_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pcr_top.shift.sdc"]

# Macros
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "pcr_lane"
lef  = "build/pcr_lane/views/pcr_lane.lef"
gds  = "build/pcr_lane/final.gds"
lib  = { slow = "build/pcr_lane/views/pcr_lane_slow.lib", typical = "build/pcr_lane/views/pcr_lane_typical.lib", fast = "build/pcr_lane/views/pcr_lane_fast.lib" }

# The SRAMs ask for 0.04 ns on these pins, which no cell of the library can
# drive. Their setup and hold tables are flat in slew, and the SDC holds them
# to the design's 0.75 ns.
[[timing.macro_pin]]
name   = ["u_match_store.u_bank*.u_macro/addr0", "u_match_store.u_bank*.u_macro/addr1",
          "u_match_store.u_bank*.u_macro/wmask0", "u_hyp_queue.u_bank*.u_macro/addr0",
          "u_hyp_queue.u_bank*.u_macro/addr1", "u_hyp_queue.u_bank*.u_macro/wmask0"]
reason = "a slew limit of 0.04 ns that no cell of the library meets"

# Scan inserted by the flow
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset has its own two-flop reset synchronizer"

# Register bridge between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.cross_req", "u_regs.cross_ack", "u_regs.served_tag"]
reason = "request, acknowledge and served tag of the four-phase handshake, each through pcr_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.held_addr", "u_reg_bridge.held_wdata", "u_reg_bridge.held_write", "u_reg_bridge.held_tag"]
reason = "held in reg_clk registers from before the request rises until the acknowledge is seen, and taken in the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.served_rdata"]
reason = "held in a core register from before the acknowledge rises, and taken in reg_clk only after the synchronized acknowledge with the matching tag"

# Word addresses: the register map ignores bits 1:0 of the byte address
[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide at word addresses, and bits 1:0 of reg_addr are ignored as the interface description states"
