Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each worked concrete
cases through it and reported only faults it could show. A second reading of
the plan later added five cases (rows 11 to 15). Rows 16 to 19 come from
the change that sends the raster size with the line-start message: the two
defects that it mends, and two cases that a review of the change found
with a stress bench of resets at random phases. Every row gives the failing
case, its severity, the fix that the specification now carries, and the
testbench run or layout run that covers it. Runs are named as in
:doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - Four genlocked inputs of one partition complete bursts together. A
       packer that takes the write-buffer port on its own delays one read-out
       by a cycle, and its word meets the next partition's word on the
       OR-merged bus, corrupting a W beat.
     - high
     - The top schedules both ports of every partition. A packer flags at two
       queued words and the top gives it a slot within eight cycles.
       Round-robin runs in partition order.
     - ``genlock`` run with DRAM contents checked; assertion in the top that
       at most one partition drives each merged bus.
   * - 2
     - The latency tolerance was computed at the frame-average rate. Active
       lines need 4.32 bursts/us, and each entry is held 0.2 us longer while
       its beats arrive, so 16 entries ride out 3.5 us, not 3.9.
     - high
     - The specification states ``N / 4.32 - 0.2`` us. Write hold-back needs
       free tracker entries and never holds an input with six bursts.
     - ``workload`` run at a latency just under the chosen count's figure,
       underruns and input stalls at 0.
   * - 3
     - A video reset alone leaves the scheduler's slots waiting forever, or
       reuses an ``m_axi_arid`` still outstanding, and makes a false
       line-start message.
     - high
     - Video reset flushes the read side in the core. Slots with bursts
       outstanding drain, IDs are never reused while outstanding, and the
       line-start receiver is reset.
     - ``reset_video`` run, mid-line with reads outstanding; assertion on
       ID reuse.
   * - 4
     - A reference pulse in mid-line or an underrun shifts every later line.
     - medium
     - Line-start flag in the FIFO, alignment at each active line start, the
       compositor never waits past a deadline, pulses taken only near the
       expected line start, re-lock after consistent pulses.
     - ``refpulse`` run (early, late, missing, mid-line, re-lock, forced
       underrun).
   * - 5
     - A table rewrite across a frame start gives a half-old, half-new table;
       an APB reset in mid-handshake changes bits while they are sampled.
     - medium
     - ``UPDATE`` commits at the next start of vertical blanking by a
       four-phase handshake. Holding registers reset synchronously after the
       grant falls.
     - ``window`` run and ``reset_apb`` run.
   * - 6
     - The AXI4 output registers were taken to carry the insertion delay
       inside the 2.78 ns budget.
     - none
     - Not a fault: port budgets count from the mean clock arrival.
     - Top-level sign-off timing in ``func`` at three corners: setup
       +0.334 ns, hold +0.080 ns, port registers within 0.255 ns of their
       mean (runs record, top route).
   * - 7
     - The SRAM input hold was quoted for ``A_ADDR``. ``A_DIN`` and ``A_BM``
       need 1.07 ns at slow, and a 0.5 ns early SRAM clock would fail hold
       near the side gaps.
     - medium
     - The SRAM clock branch is about 1.0 ns early at slow.
     - Partition after routing: the SRAM branch 0.94 to 1.08 ns early at
       slow, no hold buffer on any SRAM input, sign-off hold +0.079 ns
       (runs record, partition route).
   * - 8
     - The partition's bands added up to 1,614 um against an outline of
       1,805 um.
     - low
     - The bands add up to the outline, derived from the first synthesis.
     - Floorplan check in CI (outline ratio and utilization).
   * - 9
     - A window-table copy at the west end with its reader at the east end
       adds about 480 wires to the band.
     - medium
     - The core copy sits in the compositor. The built band places the
       compositor beside the APB registers and the scheduler, so the table
       copy lies next to its holding registers.
     - Top global route at first placement, overflow and congestion map in
       the runs record.
   * - 10
     - A read buffer chosen at line 0 shows the top three lines of row-0
       windows from the previous frame.
     - medium
     - The read buffer is chosen at the first prefetch of the frame.
     - ``workload`` run across a frame boundary, every window from one input
       frame.
   * - 11
     - After one late line the FIFO head carries a line-start flag of the
       wrong line, so every later line is shown one line low.
     - high
     - The FIFO word carries the four low bits of its line number, and the
       read side drops entries, also during a background line, until the
       line due next.
     - ``late_line`` run.
   * - 12
     - A window whose input has never delivered a whole frame has no defined
       content; the scheduler, compositor and model could each differ.
     - medium
     - ``INPUT_VALID`` per input, cleared by core reset, set by the first
       complete frame. Without it the window's slots are blank: no read,
       background, no underrun.
     - ``input_faults`` run with an unplugged input.
   * - 13
     - A short input line shifts the rest of the frame in DRAM by the missing
       burst.
     - high
     - Every line gives exactly 120 words and eight bursts: short lines are
       padded and their missing bursts reported done, pixels past 960
       dropped, frames cut or dropped.
     - ``input_faults`` run.
   * - 14
     - A core reset alone loses the window table, or leaves ``UPDATE`` at 1
       and the APB port blocked.
     - medium
     - After a core or video reset the copy is pending again and repeats at
       the next start of vertical blanking. A domain in reset gets no grant,
       so ``apb_pready`` never waits for it.
     - ``reset_core`` and ``reset_video`` runs.
   * - 15
     - A burst still outstanding when the compositor passes its deadline
       lands in the slot's next line.
     - high
     - Every slot that the compositor leaves with bursts outstanding drains
       and takes no new line until they return. The Murphi models cover it.
     - ``late_burst`` run; Murphi read-side model.
   * - 16
     - A core reset just after an ``UPDATE`` that lowers ``FRAME_LINES``
       gives the core the new copy while the video keeps the old raster to
       its start of blanking. The core takes an active line for a blank one,
       reads line 0 ten lines ahead, and the FIFO drops it.
     - high
     - The video sends its copy's ``FRAME_LINES`` and total line count with
       every line-start message, and the core judges each message by them.
     - ``corners`` run, part ``core_reset_pending_update``.
   * - 17
     - An ``UPDATE`` that raises ``FRAME_LINES`` under a video reset. The
       first frame after it is composed with the old window rows, and the
       core copy lands at an active line.
     - high
     - As for row 16.
     - ``corners`` run, part ``video_reset_pending_update``.
   * - 18
     - ``UPDATE`` set within about 40 ns of the video's start of blanking
       reaches the core copy a frame before the video copy.
     - low
     - None. The read side keeps to the raster, and one frame is composed
       with the core copy's window table, ``BACKGROUND`` and ``DRAM_BASE``.
       The specification states it.
     - The review's stress bench; no run of the project's bench.
   * - 19
     - An APB reset between a core reset's own copy and the video's start
       of blanking clears the pending copy, so the video copy keeps its old
       values until the next ``UPDATE``.
     - low
     - None, as for row 18. The specification states it.
     - The review's stress bench; no run of the project's bench.

No serious fault was found in the change between functional mode and scan
shift.
