include = "signoff/mvc_top.limits.toml"
design = "design.json"

[files]
synth = "build/mvc_top/synth.v"
def = "build/mvc_top/closure.def"
gds = "build/mvc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mvc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvc_top/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "mvc_column"
lef = "build/mvc_column/mvc_column.lef"
gds = "build/mvc_column/final.gds"
lib = { slow = "build/mvc_column/mvc_column_slow.lib", typical = "build/mvc_column/mvc_column_typ.lib", fast = "build/mvc_column/mvc_column_fast.lib" }

# Scan outputs in functional mode, where nothing samples them
[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 2.0]

# Scan shift: the tester drives 10 ns after the edge and strobes 10 ns before
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads
[[timing.port]]
name = ["clk_core", "clk_video", "clk_apb"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 40

# Ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["m_axi_awsize", "m_axi_awburst", "m_axi_wstrb", "m_axi_arsize", "m_axi_arburst", "apb_pslverr"]
reason = "every burst is INCR with 16-byte beats and all strobes set, and APB never signals an error"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "m_axi_bid[4]"]
reason = "address bits 1:0 are ignored, no register keeps write data bits 30:28, and write IDs are input numbers 0 to 15"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains during layout"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_video_n", "rst_apb_n"]
modes = ["func"]
reason = "asynchronous pins, each released through its own domain's mvc_reset_sync"

# Synchronized bits, one mvc_sync each
[[crossing]]
scheme = "synchroniser"
from = ["u_ofifo.write_gray", "u_ofifo.read_gray"]
reason = "write and read pointers of the output FIFO, Gray-coded over its 24 states"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_*_copy.request", "u_regs.u_*_copy.acknowledge", "u_regs.u_*_copy.pending", "u_regs.u_*_copy.grant"]
reason = "four-phase copy handshake between the APB domain and each of the core and video domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_timing.line_toggle"]
reason = "line-start message from the video domain, one toggle per line"

[[crossing]]
scheme = "synchroniser"
from = ["u_sched.input_valid", "u_sched.input_errors", "u_axi.axi_error", "u_timing.locked"]
reason = "status bits read over APB, each synchronized on its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_comp.underrun_gray", "u_ofifo.rd_underrun_gray"]
reason = "underrun counts of the core and video domains, kept in Gray code so that a read never sees a torn count"

# Held data read under a synchronized select
[[crossing]]
scheme = "qualified"
from = ["u_ofifo.g_entry*"]
reason = "FIFO words with their line-start flags and tags, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_regs.g_window*", "u_regs.hold_*"]
reason = "holding registers, loaded into the core and video copies under the synchronized grant while APB writes wait"

[[crossing]]
scheme = "qualified"
from = ["u_timing.line_number"]
reason = "line number, held while its toggle crosses and taken by the core on the synchronized edge"

# Static IR drop: the chip grid meets every TopMetal2 strap at the west and
# east edges of the die, 10 um inside it
[power]
sources.VDD = [
  ["TopMetal2", 10.0, 48.78], ["TopMetal2", 3843.92, 48.78],
  ["TopMetal2", 10.0, 108.78], ["TopMetal2", 3843.92, 108.78],
  ["TopMetal2", 10.0, 168.78], ["TopMetal2", 3843.92, 168.78],
  ["TopMetal2", 10.0, 228.78], ["TopMetal2", 3843.92, 228.78],
  ["TopMetal2", 10.0, 288.78], ["TopMetal2", 3843.92, 288.78],
  ["TopMetal2", 10.0, 348.78], ["TopMetal2", 3843.92, 348.78],
  ["TopMetal2", 10.0, 408.78], ["TopMetal2", 3843.92, 408.78],
  ["TopMetal2", 10.0, 468.78], ["TopMetal2", 3843.92, 468.78],
  ["TopMetal2", 10.0, 528.78], ["TopMetal2", 3843.92, 528.78],
  ["TopMetal2", 10.0, 588.78], ["TopMetal2", 3843.92, 588.78],
  ["TopMetal2", 10.0, 648.78], ["TopMetal2", 3843.92, 648.78],
  ["TopMetal2", 10.0, 708.78], ["TopMetal2", 3843.92, 708.78],
  ["TopMetal2", 10.0, 768.78], ["TopMetal2", 3843.92, 768.78],
  ["TopMetal2", 10.0, 828.78], ["TopMetal2", 3843.92, 828.78],
  ["TopMetal2", 10.0, 888.78], ["TopMetal2", 3843.92, 888.78],
  ["TopMetal2", 10.0, 948.78], ["TopMetal2", 3843.92, 948.78],
  ["TopMetal2", 10.0, 1008.78], ["TopMetal2", 3843.92, 1008.78],
  ["TopMetal2", 10.0, 1068.78], ["TopMetal2", 3843.92, 1068.78],
  ["TopMetal2", 10.0, 1128.78], ["TopMetal2", 3843.92, 1128.78],
  ["TopMetal2", 10.0, 1188.78], ["TopMetal2", 3843.92, 1188.78],
  ["TopMetal2", 10.0, 1248.78], ["TopMetal2", 3843.92, 1248.78],
  ["TopMetal2", 10.0, 1308.78], ["TopMetal2", 3843.92, 1308.78],
  ["TopMetal2", 10.0, 1368.78], ["TopMetal2", 3843.92, 1368.78],
  ["TopMetal2", 10.0, 1428.78], ["TopMetal2", 3843.92, 1428.78],
  ["TopMetal2", 10.0, 1488.78], ["TopMetal2", 3843.92, 1488.78],
  ["TopMetal2", 10.0, 1548.78], ["TopMetal2", 3843.92, 1548.78],
  ["TopMetal2", 10.0, 1608.78], ["TopMetal2", 3843.92, 1608.78],
  ["TopMetal2", 10.0, 1668.78], ["TopMetal2", 3843.92, 1668.78],
  ["TopMetal2", 10.0, 1728.78], ["TopMetal2", 3843.92, 1728.78],
  ["TopMetal2", 10.0, 1788.78], ["TopMetal2", 3843.92, 1788.78],
  ["TopMetal2", 10.0, 1848.78], ["TopMetal2", 3843.92, 1848.78],
  ["TopMetal2", 10.0, 1908.78], ["TopMetal2", 3843.92, 1908.78],
  ["TopMetal2", 10.0, 1968.78], ["TopMetal2", 3843.92, 1968.78],
  ["TopMetal2", 10.0, 2028.78], ["TopMetal2", 3843.92, 2028.78],
  ["TopMetal2", 10.0, 2088.78], ["TopMetal2", 3843.92, 2088.78],
  ["TopMetal2", 10.0, 2148.78], ["TopMetal2", 3843.92, 2148.78],
  ["TopMetal2", 10.0, 2194.00], ["TopMetal2", 3843.92, 2194.00],
]
sources.VSS = [
  ["TopMetal2", 10.0, 18.78], ["TopMetal2", 3843.92, 18.78],
  ["TopMetal2", 10.0, 78.78], ["TopMetal2", 3843.92, 78.78],
  ["TopMetal2", 10.0, 138.78], ["TopMetal2", 3843.92, 138.78],
  ["TopMetal2", 10.0, 198.78], ["TopMetal2", 3843.92, 198.78],
  ["TopMetal2", 10.0, 258.78], ["TopMetal2", 3843.92, 258.78],
  ["TopMetal2", 10.0, 318.78], ["TopMetal2", 3843.92, 318.78],
  ["TopMetal2", 10.0, 378.78], ["TopMetal2", 3843.92, 378.78],
  ["TopMetal2", 10.0, 438.78], ["TopMetal2", 3843.92, 438.78],
  ["TopMetal2", 10.0, 498.78], ["TopMetal2", 3843.92, 498.78],
  ["TopMetal2", 10.0, 558.78], ["TopMetal2", 3843.92, 558.78],
  ["TopMetal2", 10.0, 618.78], ["TopMetal2", 3843.92, 618.78],
  ["TopMetal2", 10.0, 678.78], ["TopMetal2", 3843.92, 678.78],
  ["TopMetal2", 10.0, 738.78], ["TopMetal2", 3843.92, 738.78],
  ["TopMetal2", 10.0, 798.78], ["TopMetal2", 3843.92, 798.78],
  ["TopMetal2", 10.0, 858.78], ["TopMetal2", 3843.92, 858.78],
  ["TopMetal2", 10.0, 918.78], ["TopMetal2", 3843.92, 918.78],
  ["TopMetal2", 10.0, 978.78], ["TopMetal2", 3843.92, 978.78],
  ["TopMetal2", 10.0, 1038.78], ["TopMetal2", 3843.92, 1038.78],
  ["TopMetal2", 10.0, 1098.78], ["TopMetal2", 3843.92, 1098.78],
  ["TopMetal2", 10.0, 1158.78], ["TopMetal2", 3843.92, 1158.78],
  ["TopMetal2", 10.0, 1218.78], ["TopMetal2", 3843.92, 1218.78],
  ["TopMetal2", 10.0, 1278.78], ["TopMetal2", 3843.92, 1278.78],
  ["TopMetal2", 10.0, 1338.78], ["TopMetal2", 3843.92, 1338.78],
  ["TopMetal2", 10.0, 1398.78], ["TopMetal2", 3843.92, 1398.78],
  ["TopMetal2", 10.0, 1458.78], ["TopMetal2", 3843.92, 1458.78],
  ["TopMetal2", 10.0, 1518.78], ["TopMetal2", 3843.92, 1518.78],
  ["TopMetal2", 10.0, 1578.78], ["TopMetal2", 3843.92, 1578.78],
  ["TopMetal2", 10.0, 1638.78], ["TopMetal2", 3843.92, 1638.78],
  ["TopMetal2", 10.0, 1698.78], ["TopMetal2", 3843.92, 1698.78],
  ["TopMetal2", 10.0, 1758.78], ["TopMetal2", 3843.92, 1758.78],
  ["TopMetal2", 10.0, 1818.78], ["TopMetal2", 3843.92, 1818.78],
  ["TopMetal2", 10.0, 1878.78], ["TopMetal2", 3843.92, 1878.78],
  ["TopMetal2", 10.0, 1938.78], ["TopMetal2", 3843.92, 1938.78],
  ["TopMetal2", 10.0, 1998.78], ["TopMetal2", 3843.92, 1998.78],
  ["TopMetal2", 10.0, 2058.78], ["TopMetal2", 3843.92, 2058.78],
  ["TopMetal2", 10.0, 2118.78], ["TopMetal2", 3843.92, 2118.78],
  ["TopMetal2", 10.0, 2178.78], ["TopMetal2", 3843.92, 2178.78],
]
