# Clock tree settings of mvc_top, read from the clock tree stage on

# The kit's fanout limit of 8 binds the leaves of the tree too
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_max_skew 0.15

# clk_core enters at the south middle and reaches each partition's clock
# pin. The partition's timing views carry its own insertion delay, so the
# top balances its flops against that pin plus the view's latency.
set partition_clock_pin clk_core

# Port registers stay within 300 ps of the mean clock arrival, because the
# port budgets count from that mean
set port_register_spread 0.3
