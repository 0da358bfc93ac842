# Clock tree settings of mvc_top, read from the clock tree stage on

# The kit's fanout limit of 8 binds the leaves of the tree too
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_buffer_distance 200

# clk_core enters at the south middle and reaches each partition's clock
# pin. The partition's timing views carry its own insertion delay, so the
# top balances its flops against that pin plus the view's latency.
set partition_clock_pin clk_core

# The video copy's handshake registers sit with the APB registers at the
# west end of the band, 3.4 mm from the video clock's pin and from the rest
# of its registers. They get a buffered trunk of their own, so that no
# branch of the video tree hangs on one long wire.
set far_clock_groups {clk_video u_regs.u_video_copy.*}
set far_clock_buffer sg13g2_buf_16
set far_clock_spacing 700
set far_clock_stage 0.10

# Port registers stay within 300 ps of the mean clock arrival, because the
# port budgets count from that mean
set port_register_spread 0.3

# Hold repair margin, as in the partition
set hold_margin 0.1
set routed_hold_margin 0.05
set setup_margin 0.1
# Sign-off's 150 ps at clock pins, typical corner, read at the slow corner
set clock_slew_limit 0.17

# The scan inputs' paths into the first flops of their chains are repaired
# in shift alone, before routing, so they keep more in hand. The video
# chain starts at the video copy's handshake in the APB registers, at the
# end of a 3.8 mm clock trunk that sign-off reads 0.4 ns later than the
# flow does.
set scan_input_hold_margin 0.5
