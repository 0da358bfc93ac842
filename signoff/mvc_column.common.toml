# Modes, ports, macros and reasons of mvc_column
design = "designs/mvc_column.json"

[[mode]]
name = "func"
sdc = ["constraints/mvc_column/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvc_column/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Edge budgets in functional mode, from the top's share of each cycle
[[timing.port]]
name = ["vin*_tdata", "vin*_tvalid", "vin*_tlast", "vin*_tuser"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["vin*_tready"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["cfg_frame_lines", "wb_wr_slot", "wb_wr_input", "wb_rd_en", "wb_rd_addr", "lc_wr_en", "lc_rd_en", "lc_addr", "lc_wr_data"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["wb_rd_data", "wb_queue_high", "wb_burst_done", "wb_frame_first", "vin_error", "lc_rd_data", "scan_out"]
modes = ["func"]
output_ns = [0.0, 5.0]

# Scan shift: the tester's 10 ns and up to 5 ns across the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

# Drivers and loads
[[timing.port]]
name = ["vin*_t*"]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_8"
load_ff = 50

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass, and keeps the port so that its test interface matches the top's"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into the chain during layout"

# Power from the steady part of the port-level bench's workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
