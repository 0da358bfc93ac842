Verification
============

The top-level testbench ``mvc_tb`` drives every port of ``mvc_top`` from
models of its neighbours and judges the design only at its ports. It was
written from the specification and :doc:`interface`, without the RTL. A
behavioral reference model (``tb/mvc_model.sv``) follows the specification's
rules and tells the bench what DRAM must hold and what every output pixel
must be. The same bench runs on the RTL and on the synthesized netlist, so it
reads nothing inside ``dut`` and judges no output before the resets have
acted.

Bench structure
---------------

================================= =========================================================
file (module or package)          job
================================= =========================================================
``mvc_model.sv`` (``mvc_model``)  reference model: packers, write bursts, triple buffers,
                                  window choice, borders and background; bench controls
``mvc_video_source.sv``           one input: 960x540p60 timing or one pixel a cycle, with
                                  short, long and missing lines and frames on request
``mvc_axi_slave.sv``              DRAM behind an AXI4 slave with latency, reordering,
                                  interleaving and backpressure, and the AXI4 rules
``mvc_apb_driver.sv``             APB requester, checks wait states and ``apb_pready``
``mvc_output_checker.sv``         checks the output raster line by line and pixel by pixel
``mvc_tb.sv`` (``mvc_tb``)        clocks, resets, reference pulses and the runs
================================= =========================================================

The bench is built once from ``tb/files.f`` after the RTL and run once for
each run below. A run passes when its last line is ``BENCH PASS``. Every
failed check prints a line starting ``BENCH FAIL``, and a run stops after
twelve of them. Each run has a watchdog of 4 ms of simulated time.

How the checks work
-------------------

Every source pixel carries a 16-bit hash of its input, line and position,
with the source's frame number folded into both bytes. Two frames of one
input therefore never look alike, and the checker can tell from any word
which input frame it came from.

The model's packer takes the same pixels that the design takes (every
``tvalid`` and ``tready`` handshake) and applies the rules of the
specification's Packer section: black fill of the open word, stale words
after a short line, dropped surplus pixels and lines, frames without
``tuser``. Stale words are those the write buffer still holds from the
input's last line, which the model tracks. Where that content is unknown
(never written since power-up) the model takes what DRAM receives.

Every write burst is checked when its AW is accepted and again when its last
W beat arrives. The address must name the next burst of that input in order,
the length must be 16 or 8 beats, and the data must equal the model word for
word. The first burst of a frame must wait for every write response of the
previous frame and must not reuse the buffer of the latest complete frame.
After a dropped frame it must reuse the same buffer. A frame becomes complete
for the model with the write response of its last burst, at which time the
model records it as the input's latest frame.

Every read burst is checked when its AR is accepted. It must not read the
buffer that the input is writing, it must not be issued for an input with no
complete frame or a disabled window, and its ``m_axi_arid`` must not be
outstanding.

The output checker finds line starts from ``vout_tvalid`` and frame starts
from ``vout_tuser``. It checks 480 beats a line with ``vout_tlast`` on the
last, 70 blank beats between lines, ``VBLANK_LINES`` blank lines between
frames and ``4 * FRAME_LINES`` lines a frame. For each window of a frame it
keeps the input frames that the window may show. A frame qualifies if it was
the input's latest complete frame at some time between 3.5 lines before the
window's first line and half a line after it, which brackets the choice
that the specification's Scheduler section places at the window's first
prefetch. The blank slot qualifies only if no frame was complete at the
early end of that interval. Each line narrows the set, and an empty set is a
failure. So every window must show lines of one complete input frame, in
order, with borders and background as the Compositor section computes them.

A line that matches up to some beat and is background from there to its
end is an output underrun. It is allowed only where a run expects one, and
it is counted. While an ``UPDATE`` is pending the checker accepts either the
old or the new settings, but one of them for a whole frame.

The checker also holds each port to the reset rule: no ``vinN_tready``,
AXI4 valid or ready, ``apb_pready`` or ``vout_tvalid`` from the second clock
edge after its domain's reset pin falls until the pin rises. It also checks
that ``vout_tlast`` and ``vout_tuser`` stay 0 outside active beats and that
``apb_pslverr`` stays 0.

Simulation geometry
-------------------

The raster keeps its full width (550 beats a line, 480 active) but the bench
sets ``FRAME_LINES`` to 4 (6 in the window run) and ``VBLANK_LINES`` to 4,
so an output frame lasts 20 lines (148.1 us). A source at full rate sends
960x540p60 as a quarter of 1080p60: 1100 pixel times a line at 37.125 MHz
(29.63 us, four output lines), 960 of them active, paced from the core clock
by a 297/920 accumulator. A source frame has ``FRAME_LINES`` active lines and
one blank line, so input and output frames both take 148.1 us, as at full
size. Sources start at random delays of up to one input line.

Clocks run at 8.695 ns (``clk_core``, from ``+period_ns``), 13.468 ns and
20.0 ns with random phases. Every run starts by holding all three resets,
releasing the APB reset, checking every register's reset value, writing the
settings with ``UPDATE``, then releasing the core reset and, 2 us later, the
video reset.

Runs
----

All runs use ``+test=NAME`` and take an optional ``+seed=N`` (by default a
seed derived from the name). Review cases refer to :doc:`design_review`.

============== ============================================================ ====================== ======
run            what it does and checks                                      specification rule     review
============== ============================================================ ====================== ======
workload       sixteen inputs at full rate, DRAM read latency 7.0 us        Outstanding reads,     2, 10
               (+/- 0.15 us), out-of-order interleaved returns, 15%         Scheduler, Compositor
               backpressure on every channel; two output frames measured
               once every window shows a frame; underruns, stalls, whole
               lines, AXI4 use
genlock        sixteen inputs started in the same cycle at one pixel a      Packer, Write buffer,  1
               cycle; DRAM checked word by word; no input stall, no         Scheduler
               underrun
reset_core     core reset for 40 cycles in mid-line with traffic; a frame   Clocks, modes and      14
               offered in the first cycle after it; background until the    resets (core reset
               compositor restarts, then every window back with a whole     alone)
               frame; ``INPUT_VALID``, ``INPUT_ERRORS`` and column
               underruns cleared
reset_video    video reset for 20 cycles in mid-line with 3.3 us read       Clocks, modes and      3, 14
               latency (26 to 32 reads outstanding); a reference edge in    resets (video reset
               the first cycle after it; no ``m_axi_arid`` reused; the      alone)
               next frame whole; line underruns cleared
reset_apb      APB reset in the access phase of a transfer, then an access  Registers and their    5
               in the first cycle after it; every register at its reset     copies
               value; copies kept. Then an APB reset while a write waits
               for a copy; each frame all-old or all-new; copies redone
refpulse       reference edges on time (``LOCKED``), 3 beats early, 3       Timing generator,      4
               late, one mid-line, eleven missing (``LOCKED`` clear, phase  Output FIFO
               kept), a re-lock 200 beats away; then a held read burst
               forces a late column; the following lines whole
window         six-line frames, borders of 0, 1, 2, 3 and 15 pixels, two    Compositor, Registers  5
               disabled windows, a non-default background; a new table      and their copies
               written across a frame start without ``UPDATE`` (old table
               kept), then ``UPDATE`` twice and writes that meet the copy
input_faults   short lines (501 and 64 pixels), a long line, a line without Packer, Scheduler,     12, 13
               ``tlast``, a short frame, a long frame, a frame without      Interface registers
               ``tuser``, an unplugged input, a write response and a read
               beat with SLVERR; ``INPUT_ERRORS``, ``INPUT_VALID``,
               ``AXI_ERROR``, no underrun
late_burst     one read burst held until the line after its deadline, so    Scheduler (DRAIN),     15
               its slot drains; the late column counted once; the slot's    Compositor
               next line exact
late_line      column 0's first burst held until 5 beats after its line's   Compositor, Output     11, 4
               start; that line may be lost, the next lines whole and       FIFO
               aligned; counters agree with what was seen
============== ============================================================ ====================== ======

The workload run prints ``FIGURE underruns`` (the larger of the ``UNDERRUNS``
fields' sum read at the end and the lines the bench saw with any underrun),
``FIGURE input_stalls`` (cycles with ``tvalid`` high and ``tready`` low,
summed over the inputs from the sources' start to the end of the run),
``FIGURE output_lines`` (whole lines checked in the measured frames) and
``FIGURE axi_read_use_pct`` and ``FIGURE axi_write_use_pct`` (R and W beats
over core cycles in the measured frames). The limits require 0, 0 and at
least 16. Every run prints ``FIGURE cycles``.

The workload's read latency sits just under what the chosen
``OUTSTANDING_READS`` of 32 rides out (7.2 us, from the specification's
table). ``+read_latency_ns`` and ``+read_spread_ns`` move it if the count
changes. Latency runs from the AR handshake to the first R beat being
offered, and a burst's beats then come at almost one a cycle, switching to
another due burst with a chance of 25% a beat. With four blank lines in
twenty the small raster reads 7,680 beats a frame of 17,037 core cycles, so
each channel shows 45% where the full raster shows 54%. Within active lines
the reads run at 56%, as at full size.

Assumptions
-----------

The specification leaves a few points open. The bench takes these readings.

- The generator's first line after a video reset (the first blank line) is
  a start of vertical blanking, so a copy pending at that time is taken at
  once and the generator goes on in the new geometry. The bench relies on
  this to set up its short frames before the first output frame.
- After a core reset, a frame whose ``tuser`` comes before the core copy is
  taken again samples ``FRAME_LINES`` at 540 and is dropped. The bench
  treats every frame started between the core reset and the first frame
  start four lines after it as optional: it may be shown or not.
- The bursts of a dropped frame may or may not be written. The bench skips
  them when the next frame starts.
- Pixels taken before the first ``tuser`` after a reset may or may not set
  the input's ``INPUT_ERRORS`` bit. The bench does not judge those bits.
- A late column 0 is read right after its deadline, so its line-start word
  normally reaches the FIFO before beat 48 and the line is sent with the
  held burst's words stale. The bench also accepts the whole line as
  background. Either way ``UNDERRUNS`` must rise by one column, and by one
  line exactly when the bench saw the line lost.
- A write may wait at most eight APB cycles, the cycles after an APB reset
  included.
- After a re-lock cuts a line, the read side drops the rest of that line at
  one entry a beat, so realigning may take more than one line. The bench
  allows background lines for eight lines after a re-lock and requires
  whole lines after that.

Not covered
-----------

Borders wider than two pixels are seen only on lines that are all border,
because the window height stays at six lines. ``FRAME_LINES`` and
``DRAM_BASE`` are set once a run and never changed while traffic runs. The
counters' wrap at 65,536 and scan are not exercised here. In the
input_faults run the error write response sets ``AXI_ERROR`` first, so the
bit's response to the error read beat alone is not seen.
