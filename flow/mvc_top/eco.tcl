# ECO of mvc_top for the kit update, on a copy of the frozen database and
# with the ECO partition's views

source flow/mvc_top/setup.tcl
source flow/mvc_top/clock.tcl

# Delay cells become buffers of drive 2, since the top leaves drive 1 out,
# and hold repair makes up the rest with buffers
set delay_replacement sg13g2_buf_2

# In the first round setup repair reads wires estimated from the placement,
# and there it took out 4,656 repeaters of the band's long nets, which the
# routed wires then needed (runs/). It keeps the buffers, copies no gates
# and moves no cells.
set eco_setup_options {-skip_pin_swap -skip_buffer_removal -skip_gate_cloning -skip_cell_moves}

# On extracted wires it may also swap like pins, take buffers out and move
# cells to make room for larger ones. The scheduler's longest paths, which
# pass three of the new and2 gates, missed by 0.11 ns after two rounds with
# the first round's settings, and by as much with every move but cell moves.
set eco_routed_setup_options {}

# The second round trades the inputs of new gates on failing paths with
# their direct pair where that pair has 0.2 ns more room: the scheduler's
# worst path passed three of them, 0.65 ns in all.
set eco_swap_fronts 1
set front_swap_gain 0.2

# The third and fifth rounds repair with the router's own loop on extracted
# wires, which may also move the clocks of late registers. Setup repair
# alone left the scheduler's longest paths 0.35 ns short. The fourth trades
# inputs again on what the third left: sign-off read -0.075 ns after three.
set eco_routed_repair {-all_gains}
set eco_routed_repair_rounds {3 5}

# After three rounds a few of the scheduler's buffer_write registers still
# missed by up to 0.034 ns in the flow and 0.075 ns at sign-off, and two more
# rounds found nothing. In the fourth round those with room after them take
# their clock one buffer later.
# The margin covers sign-off's extraction, which read these paths 0.04 ns
# later than the flow's.
set late_capture_buffer sg13g2_buf_2
set late_capture_rounds {4}
set late_capture_margin 0.08

# That loop extracts the nominal wires, and sign-off's 12% more at the slow
# corner cost the scheduler's paths 0.17 ns, so it aims at 0.3 ns. It also
# stopped where a gain cost more area than its usual price, which the top,
# with 118% of its cell area still free, can pay.
set eco_routed_setup_margin 0.3
set eco_area_per_period 20

# The ECO partition's clock insertion is 0.08 ns longer than the frozen
# one's, which left u_column1's registers 0.34 ns after the top's in the
# flat check (limit 0.3). The view's insertion put them at +0.05 ns, so any
# partition that the view shows late at all loses the closure's buffer.
set partition_clock_limit 0.0

source flow/lib/eco.tcl
eco_stage
