# Modes, ports, macros and reasons of mvc_top, shared by the base and the
# metal revision

[[mode]]
name = "func"
sdc = ["constraints/mvc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvc_top/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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
reason = "asynchronous pins that reach only mvc_reset_sync instances: each its own domain's, and the core and video resets also one in the other of those two domains and one in the APB domain"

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
from = ["u_timing.line_number", "u_timing.line_frame_lines", "u_timing.line_total_lines"]
reason = "line number and raster size, held while their toggle crosses and taken by the core on the synchronized edge"

# Power over the workload run's measured frame, in which every window shows
# its input, so the start-up before it does not dilute the figure
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Static IR drop: the chip grid meets every TopMetal2 strap at the west and
# east edges of the die, 10 um inside it. Written by flow/lib/power_sources.py
# from build/mvc_top/closure.def.
sources.VDD = [
  ["TopMetal2", 10.00, 48.78], ["TopMetal2", 3842.48, 48.78],
  ["TopMetal2", 10.00, 108.78], ["TopMetal2", 3842.48, 108.78],
  ["TopMetal2", 10.00, 168.78], ["TopMetal2", 3842.48, 168.78],
  ["TopMetal2", 10.00, 228.78], ["TopMetal2", 3842.48, 228.78],
  ["TopMetal2", 10.00, 288.78], ["TopMetal2", 3842.48, 288.78],
  ["TopMetal2", 10.00, 348.78], ["TopMetal2", 3842.48, 348.78],
  ["TopMetal2", 10.00, 408.78], ["TopMetal2", 3842.48, 408.78],
  ["TopMetal2", 10.00, 468.78], ["TopMetal2", 3842.48, 468.78],
  ["TopMetal2", 10.00, 528.78], ["TopMetal2", 3842.48, 528.78],
  ["TopMetal2", 10.00, 588.78], ["TopMetal2", 3842.48, 588.78],
  ["TopMetal2", 10.00, 648.78], ["TopMetal2", 3842.48, 648.78],
  ["TopMetal2", 10.00, 708.78], ["TopMetal2", 3842.48, 708.78],
  ["TopMetal2", 10.00, 768.78], ["TopMetal2", 3842.48, 768.78],
  ["TopMetal2", 10.00, 828.78], ["TopMetal2", 3842.48, 828.78],
  ["TopMetal2", 10.00, 888.78], ["TopMetal2", 3842.48, 888.78],
  ["TopMetal2", 10.00, 948.78], ["TopMetal2", 3842.48, 948.78],
  ["TopMetal2", 10.00, 1008.78], ["TopMetal2", 3842.48, 1008.78],
  ["TopMetal2", 10.00, 1068.78], ["TopMetal2", 3842.48, 1068.78],
  ["TopMetal2", 10.00, 1128.78], ["TopMetal2", 3842.48, 1128.78],
  ["TopMetal2", 10.00, 1188.78], ["TopMetal2", 3842.48, 1188.78],
  ["TopMetal2", 10.00, 1248.78], ["TopMetal2", 3842.48, 1248.78],
  ["TopMetal2", 10.00, 1308.78], ["TopMetal2", 3842.48, 1308.78],
  ["TopMetal2", 10.00, 1368.78], ["TopMetal2", 3842.48, 1368.78],
  ["TopMetal2", 10.00, 1428.78], ["TopMetal2", 3842.48, 1428.78],
  ["TopMetal2", 10.00, 1488.78], ["TopMetal2", 3842.48, 1488.78],
  ["TopMetal2", 10.00, 1548.78], ["TopMetal2", 3842.48, 1548.78],
  ["TopMetal2", 10.00, 1608.78], ["TopMetal2", 3842.48, 1608.78],
  ["TopMetal2", 10.00, 1668.78], ["TopMetal2", 3842.48, 1668.78],
  ["TopMetal2", 10.00, 1728.78], ["TopMetal2", 3842.48, 1728.78],
  ["TopMetal2", 10.00, 1788.78], ["TopMetal2", 3842.48, 1788.78],
  ["TopMetal2", 10.00, 1848.78], ["TopMetal2", 3842.48, 1848.78],
  ["TopMetal2", 10.00, 1908.78], ["TopMetal2", 3842.48, 1908.78],
  ["TopMetal2", 10.00, 1968.78], ["TopMetal2", 3842.48, 1968.78],
  ["TopMetal2", 10.00, 2028.78], ["TopMetal2", 3842.48, 2028.78],
  ["TopMetal2", 10.00, 2088.78], ["TopMetal2", 3842.48, 2088.78],
  ["TopMetal2", 10.00, 2148.78], ["TopMetal2", 3842.48, 2148.78],
  ["TopMetal2", 10.00, 2194.00], ["TopMetal2", 3842.48, 2194.00],
]
sources.VSS = [
  ["TopMetal2", 10.00, 18.78], ["TopMetal2", 3842.48, 18.78],
  ["TopMetal2", 10.00, 78.78], ["TopMetal2", 3842.48, 78.78],
  ["TopMetal2", 10.00, 138.78], ["TopMetal2", 3842.48, 138.78],
  ["TopMetal2", 10.00, 198.78], ["TopMetal2", 3842.48, 198.78],
  ["TopMetal2", 10.00, 258.78], ["TopMetal2", 3842.48, 258.78],
  ["TopMetal2", 10.00, 318.78], ["TopMetal2", 3842.48, 318.78],
  ["TopMetal2", 10.00, 378.78], ["TopMetal2", 3842.48, 378.78],
  ["TopMetal2", 10.00, 438.78], ["TopMetal2", 3842.48, 438.78],
  ["TopMetal2", 10.00, 498.78], ["TopMetal2", 3842.48, 498.78],
  ["TopMetal2", 10.00, 558.78], ["TopMetal2", 3842.48, 558.78],
  ["TopMetal2", 10.00, 618.78], ["TopMetal2", 3842.48, 618.78],
  ["TopMetal2", 10.00, 678.78], ["TopMetal2", 3842.48, 678.78],
  ["TopMetal2", 10.00, 738.78], ["TopMetal2", 3842.48, 738.78],
  ["TopMetal2", 10.00, 798.78], ["TopMetal2", 3842.48, 798.78],
  ["TopMetal2", 10.00, 858.78], ["TopMetal2", 3842.48, 858.78],
  ["TopMetal2", 10.00, 918.78], ["TopMetal2", 3842.48, 918.78],
  ["TopMetal2", 10.00, 978.78], ["TopMetal2", 3842.48, 978.78],
  ["TopMetal2", 10.00, 1038.78], ["TopMetal2", 3842.48, 1038.78],
  ["TopMetal2", 10.00, 1098.78], ["TopMetal2", 3842.48, 1098.78],
  ["TopMetal2", 10.00, 1158.78], ["TopMetal2", 3842.48, 1158.78],
  ["TopMetal2", 10.00, 1218.78], ["TopMetal2", 3842.48, 1218.78],
  ["TopMetal2", 10.00, 1278.78], ["TopMetal2", 3842.48, 1278.78],
  ["TopMetal2", 10.00, 1338.78], ["TopMetal2", 3842.48, 1338.78],
  ["TopMetal2", 10.00, 1398.78], ["TopMetal2", 3842.48, 1398.78],
  ["TopMetal2", 10.00, 1458.78], ["TopMetal2", 3842.48, 1458.78],
  ["TopMetal2", 10.00, 1518.78], ["TopMetal2", 3842.48, 1518.78],
  ["TopMetal2", 10.00, 1578.78], ["TopMetal2", 3842.48, 1578.78],
  ["TopMetal2", 10.00, 1638.78], ["TopMetal2", 3842.48, 1638.78],
  ["TopMetal2", 10.00, 1698.78], ["TopMetal2", 3842.48, 1698.78],
  ["TopMetal2", 10.00, 1758.78], ["TopMetal2", 3842.48, 1758.78],
  ["TopMetal2", 10.00, 1818.78], ["TopMetal2", 3842.48, 1818.78],
  ["TopMetal2", 10.00, 1878.78], ["TopMetal2", 3842.48, 1878.78],
  ["TopMetal2", 10.00, 1938.78], ["TopMetal2", 3842.48, 1938.78],
  ["TopMetal2", 10.00, 1998.78], ["TopMetal2", 3842.48, 1998.78],
  ["TopMetal2", 10.00, 2058.78], ["TopMetal2", 3842.48, 2058.78],
  ["TopMetal2", 10.00, 2118.78], ["TopMetal2", 3842.48, 2118.78],
  ["TopMetal2", 10.00, 2178.78], ["TopMetal2", 3842.48, 2178.78],
]
