# Clock-domain crossings of mvc_top, the same in every mode
#
# Every path between two of the three clocks is bounded at 8.0 ns, just under
# the core period, which is the shortest period at either end of any
# crossing. A Gray-coded pointer or count then moves at most one step while
# in flight, and held data settles well before the synchronized select that
# reads it. Hold has no meaning between unrelated clocks.

# Into the core domain
# From video: the FIFO read pointer (Gray), and the line-start toggle with
# the line number and raster size held beside it. From APB: the copy handshake's pending and
# grant bits, and the holding registers loaded under that grant.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {clk_video clk_apb}] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks {clk_video clk_apb}] -to [get_clocks clk_core]

# Into the video domain
# From core: the FIFO write pointer (Gray), and the FIFO words, which are
# read only once that pointer shows them. From APB: pending, grant and the
# holding registers, as for the core.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {clk_core clk_apb}] -to [get_clocks clk_video]
set_false_path -hold -from [get_clocks {clk_core clk_apb}] -to [get_clocks clk_video]

# Into the APB domain
# The copy handshake's requests and acknowledges, the status bits, each
# synchronized on its own, and the two underrun counts, which cross as Gray
# codes.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {clk_core clk_video}] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks {clk_core clk_video}] -to [get_clocks clk_apb]
