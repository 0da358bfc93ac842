# Clock tree settings of mvc_column, read from the clock tree stage on

# The kit's fanout limit of 8 binds the leaves of the tree too
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_buffer_distance 200

# The four SRAM clock pins take an early branch, 1.0 ns ahead of the flops
# at the slow corner. That gives the SRAM read path its margin and covers
# the hold of A_DIN and A_BM (1.07 ns at slow) without delay cells, which
# the kit update bans.
set sram_clock_advance 1.0

# Hold repair into the SRAMs needs a margin
set hold_margin 0.1
set routed_hold_margin 0.05
set setup_margin 0.1
# Sign-off's 150 ps at clock pins, typical corner, read at the slow corner
set clock_slew_limit 0.17

# The scan inputs' paths into the first flops of their chains are repaired
# in shift alone, before routing, so they keep more in hand.
set scan_input_hold_margin 0.2
