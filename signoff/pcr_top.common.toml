# ----------------------------------------------------------------------------
# pcr_top.common.toml   macros, exceptions and supplies of the top
# ----------------------------------------------------------------------------

# Macros
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef   = "build/pcr_top/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef   = "build/pcr_top/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode takes both resets past their synchronizers to every reset pin; in shift they are timed there for recovery and removal against the shift clock, and in capture the test protocol holds them inactive"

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

# ----------------------------------------------------------------------------
# Supply feeds of the top grid
# ----------------------------------------------------------------------------

# Both ends of every met5 strap on the die edge, where a parent ring feeds
# the grid. The block pins span the whole straps and would feed every point.
[power]
sources.VPWR = [
    ["met5",    0.80,   32.64], ["met5", 3084.88,   32.64],
    ["met5",    0.80,   59.84], ["met5", 3084.88,   59.84],
    ["met5",    0.80,   87.04], ["met5", 3084.88,   87.04],
    ["met5",    0.80,  114.24], ["met5", 3084.88,  114.24],
    ["met5",    0.80,  141.44], ["met5", 3084.88,  141.44],
    ["met5",    0.80,  168.64], ["met5", 3084.88,  168.64],
    ["met5",    0.80,  195.84], ["met5", 3084.88,  195.84],
    ["met5",    0.80,  223.04], ["met5", 3084.88,  223.04],
    ["met5",    0.80,  250.24], ["met5", 3084.88,  250.24],
    ["met5",    0.80,  277.44], ["met5", 3084.88,  277.44],
    ["met5",    0.80,  304.64], ["met5", 3084.88,  304.64],
    ["met5",    0.80,  331.84], ["met5", 3084.88,  331.84],
    ["met5",    0.80,  359.04], ["met5", 3084.88,  359.04],
    ["met5",    0.80,  386.24], ["met5", 3084.88,  386.24],
    ["met5",    0.80,  413.44], ["met5", 3084.88,  413.44],
    ["met5",    0.80,  440.64], ["met5", 3084.88,  440.64],
    ["met5",    0.80,  467.84], ["met5", 3084.88,  467.84],
    ["met5",    0.80,  495.04], ["met5", 3084.88,  495.04],
    ["met5",    0.80,  522.24], ["met5", 3084.88,  522.24],
    ["met5",    0.80,  549.44], ["met5", 3084.88,  549.44],
    ["met5",    0.80,  576.64], ["met5", 3084.88,  576.64],
    ["met5",    0.80,  603.84], ["met5", 3084.88,  603.84],
    ["met5",    0.80,  631.04], ["met5", 3084.88,  631.04],
    ["met5",    0.80,  658.24], ["met5", 3084.88,  658.24],
    ["met5",    0.80,  685.44], ["met5", 3084.88,  685.44],
    ["met5",    0.80,  712.64], ["met5", 3084.88,  712.64],
    ["met5",    0.80,  739.84], ["met5", 3084.88,  739.84],
    ["met5",    0.80,  767.04], ["met5", 3084.88,  767.04],
    ["met5",    0.80,  794.24], ["met5", 3084.88,  794.24],
    ["met5",    0.80,  821.44], ["met5", 3084.88,  821.44],
    ["met5",    0.80,  848.64], ["met5", 3084.88,  848.64],
    ["met5",    0.80,  875.84], ["met5", 3084.88,  875.84],
    ["met5",    0.80,  903.04], ["met5", 3084.88,  903.04],
    ["met5",    0.80,  930.24], ["met5", 3084.88,  930.24],
    ["met5",    0.80,  957.44], ["met5", 3084.88,  957.44],
    ["met5",    0.80,  984.64], ["met5", 3084.88,  984.64],
    ["met5",    0.80, 1011.84], ["met5", 3084.88, 1011.84],
    ["met5",    0.80, 1039.04], ["met5", 3084.88, 1039.04],
    ["met5",    0.80, 1066.24], ["met5", 3084.88, 1066.24],
    ["met5",    0.80, 1093.44], ["met5", 3084.88, 1093.44],
    ["met5",    0.80, 1120.64], ["met5", 3084.88, 1120.64],
    ["met5",    0.80, 1147.84], ["met5", 3084.88, 1147.84],
    ["met5",    0.80, 1175.04], ["met5", 3084.88, 1175.04],
    ["met5",    0.80, 1202.24], ["met5", 3084.88, 1202.24],
    ["met5",    0.80, 1229.44], ["met5", 3084.88, 1229.44],
    ["met5",    0.80, 1256.64], ["met5", 3084.88, 1256.64],
    ["met5",    0.80, 1283.84], ["met5", 3084.88, 1283.84],
    ["met5",    0.80, 1311.04], ["met5", 3084.88, 1311.04],
    ["met5",    0.80, 1338.24], ["met5", 3084.88, 1338.24],
    ["met5",    0.80, 1365.44], ["met5", 3084.88, 1365.44],
    ["met5",    0.80, 1392.64], ["met5", 3084.88, 1392.64],
    ["met5",    0.80, 1419.84], ["met5", 3084.88, 1419.84],
    ["met5",    0.80, 1447.04], ["met5", 3084.88, 1447.04],
    ["met5",    0.80, 1474.24], ["met5", 3084.88, 1474.24],
    ["met5",    0.80, 1501.44], ["met5", 3084.88, 1501.44],
    ["met5",    0.80, 1528.64], ["met5", 3084.88, 1528.64],
    ["met5",    0.80, 1555.84], ["met5", 3084.88, 1555.84],
    ["met5",    0.80, 1583.04], ["met5", 3084.88, 1583.04],
    ["met5",    0.80, 1610.24], ["met5", 3084.88, 1610.24],
    ["met5",    0.80, 1637.44], ["met5", 3084.88, 1637.44],
    ["met5",    0.80, 1664.64], ["met5", 3084.88, 1664.64],
    ["met5",    0.80, 1691.84], ["met5", 3084.88, 1691.84],
    ["met5",    0.80, 1719.04], ["met5", 3084.88, 1719.04],
    ["met5",    0.80, 1746.24], ["met5", 3084.88, 1746.24],
    ["met5",    0.80, 1773.44], ["met5", 3084.88, 1773.44],
    ["met5",    0.80, 1800.64], ["met5", 3084.88, 1800.64],
    ["met5",    0.80, 1827.84], ["met5", 3084.88, 1827.84],
    ["met5",    0.80, 1855.04], ["met5", 3084.88, 1855.04],
    ["met5",    0.80, 1882.24], ["met5", 3084.88, 1882.24],
    ["met5",    0.80, 1909.44], ["met5", 3084.88, 1909.44],
]
sources.VGND = [
    ["met5",    0.80,   19.04], ["met5", 3084.88,   19.04],
    ["met5",    0.80,   46.24], ["met5", 3084.88,   46.24],
    ["met5",    0.80,   73.44], ["met5", 3084.88,   73.44],
    ["met5",    0.80,  100.64], ["met5", 3084.88,  100.64],
    ["met5",    0.80,  127.84], ["met5", 3084.88,  127.84],
    ["met5",    0.80,  155.04], ["met5", 3084.88,  155.04],
    ["met5",    0.80,  182.24], ["met5", 3084.88,  182.24],
    ["met5",    0.80,  209.44], ["met5", 3084.88,  209.44],
    ["met5",    0.80,  236.64], ["met5", 3084.88,  236.64],
    ["met5",    0.80,  263.84], ["met5", 3084.88,  263.84],
    ["met5",    0.80,  291.04], ["met5", 3084.88,  291.04],
    ["met5",    0.80,  318.24], ["met5", 3084.88,  318.24],
    ["met5",    0.80,  345.44], ["met5", 3084.88,  345.44],
    ["met5",    0.80,  372.64], ["met5", 3084.88,  372.64],
    ["met5",    0.80,  399.84], ["met5", 3084.88,  399.84],
    ["met5",    0.80,  427.04], ["met5", 3084.88,  427.04],
    ["met5",    0.80,  454.24], ["met5", 3084.88,  454.24],
    ["met5",    0.80,  481.44], ["met5", 3084.88,  481.44],
    ["met5",    0.80,  508.64], ["met5", 3084.88,  508.64],
    ["met5",    0.80,  535.84], ["met5", 3084.88,  535.84],
    ["met5",    0.80,  563.04], ["met5", 3084.88,  563.04],
    ["met5",    0.80,  590.24], ["met5", 3084.88,  590.24],
    ["met5",    0.80,  617.44], ["met5", 3084.88,  617.44],
    ["met5",    0.80,  644.64], ["met5", 3084.88,  644.64],
    ["met5",    0.80,  671.84], ["met5", 3084.88,  671.84],
    ["met5",    0.80,  699.04], ["met5", 3084.88,  699.04],
    ["met5",    0.80,  726.24], ["met5", 3084.88,  726.24],
    ["met5",    0.80,  753.44], ["met5", 3084.88,  753.44],
    ["met5",    0.80,  780.64], ["met5", 3084.88,  780.64],
    ["met5",    0.80,  807.84], ["met5", 3084.88,  807.84],
    ["met5",    0.80,  835.04], ["met5", 3084.88,  835.04],
    ["met5",    0.80,  862.24], ["met5", 3084.88,  862.24],
    ["met5",    0.80,  889.44], ["met5", 3084.88,  889.44],
    ["met5",    0.80,  916.64], ["met5", 3084.88,  916.64],
    ["met5",    0.80,  943.84], ["met5", 3084.88,  943.84],
    ["met5",    0.80,  971.04], ["met5", 3084.88,  971.04],
    ["met5",    0.80,  998.24], ["met5", 3084.88,  998.24],
    ["met5",    0.80, 1025.44], ["met5", 3084.88, 1025.44],
    ["met5",    0.80, 1052.64], ["met5", 3084.88, 1052.64],
    ["met5",    0.80, 1079.84], ["met5", 3084.88, 1079.84],
    ["met5",    0.80, 1107.04], ["met5", 3084.88, 1107.04],
    ["met5",    0.80, 1134.24], ["met5", 3084.88, 1134.24],
    ["met5",    0.80, 1161.44], ["met5", 3084.88, 1161.44],
    ["met5",    0.80, 1188.64], ["met5", 3084.88, 1188.64],
    ["met5",    0.80, 1215.84], ["met5", 3084.88, 1215.84],
    ["met5",    0.80, 1243.04], ["met5", 3084.88, 1243.04],
    ["met5",    0.80, 1270.24], ["met5", 3084.88, 1270.24],
    ["met5",    0.80, 1297.44], ["met5", 3084.88, 1297.44],
    ["met5",    0.80, 1324.64], ["met5", 3084.88, 1324.64],
    ["met5",    0.80, 1351.84], ["met5", 3084.88, 1351.84],
    ["met5",    0.80, 1379.04], ["met5", 3084.88, 1379.04],
    ["met5",    0.80, 1406.24], ["met5", 3084.88, 1406.24],
    ["met5",    0.80, 1433.44], ["met5", 3084.88, 1433.44],
    ["met5",    0.80, 1460.64], ["met5", 3084.88, 1460.64],
    ["met5",    0.80, 1487.84], ["met5", 3084.88, 1487.84],
    ["met5",    0.80, 1515.04], ["met5", 3084.88, 1515.04],
    ["met5",    0.80, 1542.24], ["met5", 3084.88, 1542.24],
    ["met5",    0.80, 1569.44], ["met5", 3084.88, 1569.44],
    ["met5",    0.80, 1596.64], ["met5", 3084.88, 1596.64],
    ["met5",    0.80, 1623.84], ["met5", 3084.88, 1623.84],
    ["met5",    0.80, 1651.04], ["met5", 3084.88, 1651.04],
    ["met5",    0.80, 1678.24], ["met5", 3084.88, 1678.24],
    ["met5",    0.80, 1705.44], ["met5", 3084.88, 1705.44],
    ["met5",    0.80, 1732.64], ["met5", 3084.88, 1732.64],
    ["met5",    0.80, 1759.84], ["met5", 3084.88, 1759.84],
    ["met5",    0.80, 1787.04], ["met5", 3084.88, 1787.04],
    ["met5",    0.80, 1814.24], ["met5", 3084.88, 1814.24],
    ["met5",    0.80, 1841.44], ["met5", 3084.88, 1841.44],
    ["met5",    0.80, 1868.64], ["met5", 3084.88, 1868.64],
    ["met5",    0.80, 1895.84], ["met5", 3084.88, 1895.84],
    ["met5",    0.80, 1923.04], ["met5", 3084.88, 1923.04],
]
