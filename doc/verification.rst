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

Each level has a bench of its own, which is the one that a release run
counts. The top's is ``mvc_tb``. The partition's is ``mvc_column_ports_tb``,
which drives one ``mvc_column`` at its own ports (see Partition port bench),
and sign-off runs ``mvc_tb`` for the partition as well, as an extra bench
whose runs count for coverage and mutants but not at a release. In ``mvc_tb``
the four partitions are tested where they stand.

Bench structure
---------------

================================= =========================================================
file (module or package)          job
================================= =========================================================
``mvc_model.sv`` (``mvc_model``)  reference model: packers, write bursts, triple buffers,
                                  window choice, borders and background; bench controls
``mvc_video_source.sv``           one input: 960x540p60 timing or one pixel a cycle, with
                                  short, long, cut and missing lines and frames from a
                                  per-input fault list, a line cut on request, or silence
``mvc_axi_slave.sv``              DRAM behind an AXI4 slave with latency, reordering,
                                  interleaving, backpressure (W on its own), read bursts
                                  held back and AR stalled on request, and the AXI4 rules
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
model records it as the input's latest frame. The model also counts the
frames that its packer closed with ``FRAME_LINES`` lines, and the
input_faults run requires every one of them to be published in the end.

The packer judges a frame's length by the ``FRAME_LINES`` that it sampled
at ``tuser``, while the scheduler publishes a frame by the core copy in
force when its last burst completes. The two differ only after a core reset,
where the model expects the packer's error bit but lets the frame be
published or not.

Every read burst is checked when its AR is accepted. It must not read the
buffer that the input is writing, it must not be issued for an input with no
complete frame or a disabled window, and its ``m_axi_arid`` must not be
outstanding. In the workload, where the latency needs every tracker entry,
the bench also requires 32 bursts outstanding at some time, each of the 32
IDs in use, and an AR within 16 cycles whenever one entry is free and the
line after the next one still has reads to issue.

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
old or the new settings, but one of them for a whole frame. The blanking
before a frame is judged by that frame's ``VBLANK_LINES``.

A run that holds back a read burst names the columns that it makes late.
Such a column must match outside the held burst's words. Where the slot is
read as it stands after draining, its words may come from any line, and the
column must only be counted. Each late column must add exactly one to the
column count in ``UNDERRUNS``, and any other column must be exact.

``INPUT_ERRORS`` is compared with the model at set times. A bit that the
model changed within the last 2 us may still be crossing and is not judged.
Pixels taken before the first ``tuser`` after a reset set the input's bit.
The model accepts the bit either way after such pixels, and the partition
port bench counts their ``vin_error`` pulse exactly.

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

The input_faults run uses a fast source instead, one pixel a cycle in lines
of 1100 cycles (9.57 us). Fifteen such inputs offer 1.6 words a cycle, about
twice what W carries at 85% ready, so the write buffer stays full, inputs
stall, and lines and frames start while earlier bursts are still held.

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
               backpressure on every channel; one output frame measured
               once every window shows a frame; underruns, stalls, whole
               lines, AXI4 use; 32 reads outstanding, all 32 IDs used and
               no AR held back while an entry is free
genlock        sixteen inputs started in the same cycle at one pixel a      Packer, Write buffer,  1
               cycle; DRAM checked word by word; no input stall, no         Scheduler
               underrun
reset_core     W stopped for 34 us and a line of each input cut, so that    Clocks, modes and      14
               its skipped bursts wait for held slots, then a core reset    resets (core reset
               for 40 cycles in mid-line; a frame offered in the first      alone), Packer
               cycle after it, which the packer finds short against the
               reset value of ``FRAME_LINES``; background until the
               compositor restarts, then every window back with a whole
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
               and the first window row of the next frame checked
refpulse       reference edges on time (``LOCKED``), 3 beats early while a  Timing generator,      4
               held read burst forces a late column, 3 late, one mid-line,  Output FIFO
               eleven missing (``LOCKED`` clear, phase kept), a re-lock
               200 beats away; the lines after the late one whole
window         six-line frames, borders of 0, 1, 2, 3 and 15 pixels, a      Compositor, Registers  5
               non-default background, eight windows disabled and the       and their copies
               other eight in the new table; half of that table written
               across frame starts without ``UPDATE`` (old table kept),
               then ``UPDATE`` twice, writes that meet the copy, and a
               whole frame with the new table
input_faults   fifteen fast inputs through one program each: a first line   Packer, Scheduler,     12, 13
               of one pixel (``tuser`` with ``tlast``), short lines of 1,   Interface registers
               7, 64, 99, 250, 300 and 501 pixels, lines of 302 and 304
               pixels cut by the next ``tuser``, a long line, lines
               without ``tlast`` (one ending a frame), a short frame, a
               long frame, a frame without ``tuser``, and a last line that
               ends in burst 0 before the source falls silent; every frame
               closed whole published; one unplugged input; a write
               response and a read beat with SLVERR; ``INPUT_ERRORS``
               every 2 us for the first 80 us and at the end,
               ``INPUT_VALID``, ``AXI_ERROR``, no underrun
late_burst     three read bursts held: two until the line after their       Scheduler (DRAIN),     15
               deadlines, so that their slots drain (column 2 of line 6,    Compositor
               and column 3 of line 7 in slot 15), and one past the line
               start of its slot's next line, which is then read as it
               stands; each late column counted once; each slot's line
               after that exact
late_line      column 0's first burst held until 5 beats after its line's   Compositor, Output     11, 4
               start; that line may be lost, the next lines whole and       FIFO
               aligned; counters agree with what was seen
corners        eleven parts, each from its own bring-up on a small raster   Clocks, modes and
               (``+part=NAME`` runs one): a core reset alone with           resets, Scheduler,
               ``DRAM_BASE`` 11 in force, no AW outside region 11; a video  Compositor, Output
               reset with a copy pending, one background a frame; a         FIFO, Timing
               ``FRAME_LINES`` copy that lands inside line ``FRAME_LINES``  generator, Packer,
               of an input frame, one publication and W never L or R; a     Registers and their
               disabled window whose slot still drains, background; a       copies
               re-lock that cuts line 5, only line 6 lost, then AR stalled
               across the deadline of line 12's column 3 (slot 12), which
               is read late, and no read of that line after the stall but
               the two in the AR pin slice, then a re-lock inside column 0
               of the next line 0, only line 1 lost; a core reset ending
               inside a line, that line not counted; a video reset after
               which input 0 publishes a frame between the reads of window
               0's lines 0 and 4, every line of the window read from one
               buffer (AR); a core reset ending inside a line of input 0,
               whose next frame of 5 lines the packer takes whole under the
               reset value of ``FRAME_LINES`` while 4 is in force, one
               publication and line 4's bursts in one buffer that is
               neither L nor R (AW); core resets released in blank lines
               18, 17 and 16, the next frame background with all 16 lines
               counted after the first two and whole after the third; a
               core reset just after an ``UPDATE`` from ``FRAME_LINES`` 6
               and ``VBLANK_LINES`` 4 to 4 and 5, so that the core copy
               runs ahead of the video's for most of a frame, no read of
               window 0 more than three lines before its output line and
               the next frame whole; a video reset with ``FRAME_LINES`` 5
               and ``VBLANK_LINES`` 4 (from 4 and 8) and ``UPDATE`` written
               under it, the first frame after it composed with the video's
               values or not at all, and the core copy in force by line 0
               of that frame
============== ============================================================ ====================== ======

The workload run prints ``FIGURE underruns`` (the larger of the ``UNDERRUNS``
fields' sum read at the end and the lines the bench saw with any underrun),
``FIGURE input_stalls`` (cycles with ``tvalid`` high and ``tready`` low,
summed over the inputs from the sources' start to the end of the run),
``FIGURE output_lines`` (whole lines checked in the measured frame) and
``FIGURE axi_read_use_pct`` and ``FIGURE axi_write_use_pct`` (R and W beats
over core cycles in the measured frame, blank lines included). The limits
require 0, 0 and a whole frame (16 lines on the small raster). It also prints ``FIGURE
reads_outstanding_peak``, ``FIGURE read_ids_used`` and ``FIGURE
longest_issue_wait``, which must be 32, 32 and at most 16. Every run prints
``FIGURE cycles``.

The workload's read latency sits just under what the chosen
``OUTSTANDING_READS`` of 32 rides out (7.2 us, from the specification's
table). ``+read_latency_ns`` and ``+read_spread_ns`` move it if the count
changes. Latency runs from the AR handshake to the first R beat being
offered, and a burst's beats then come at almost one a cycle, switching to
another due burst with a chance of 25% a beat. With four blank lines in
twenty the small raster reads 7,680 beats a frame of 17,037 core cycles, so
each channel shows 45% where the full raster shows 54%. Within active lines
the reads run at 56%, as at full size.

``+frame_lines`` and ``+vblank_lines`` give the workload another raster.
``make raster`` runs it outside CI at the registers' reset values, 540 and
90, which is the whole 3840x2160p60 raster of 2250 lines. Its sources then
send 540 active lines and 22 and 23 blank lines in turn, so they run at
exactly 60 frames/s. The run measures the second output frame, the first in
which every window shows an input frame, and fails unless the bench passes
all 2160 lines of it with no underrun and no input stall.

Assumptions
-----------

The specification leaves a few points open. The bench takes these readings.

- The generator's first line after a video reset (the first blank line) is a
  start of vertical blanking, so a copy pending at that time is taken at
  once and the generator goes on in the new geometry. The bench relies on
  this to set up its short frames before the first output frame.
- After a core reset the core copy holds the reset values for a few APB
  cycles, until the copy that the core asks for on leaving reset lands, and
  no DRAM write is issued before then. A frame whose ``tuser`` comes in
  those cycles samples 540, so the packer finds it short and sets the
  input's ``INPUT_ERRORS`` bit. The scheduler publishes a frame once its
  first ``FRAME_LINES`` lines by the copy in force are written, so such a
  frame may be shown or not. The core may take the line in progress as its
  first line-start message, and it does so exactly when the message's
  toggle is 1 as the core leaves reset, that is after an odd number of line
  starts since the video reset. That message is judged by the raster size
  that came with it, like any other.
- The bursts of a dropped frame may or may not be written. The bench skips
  them when the next frame starts.
- A late column 0 is read right after its deadline, so its line-start word
  normally reaches the FIFO before the read side looks for it on beat 46,
  and the line is sent with the held burst's words stale. The bench also
  accepts the whole line as background. Either way ``UNDERRUNS`` must rise
  by one column, and by one line exactly when the bench saw the line lost.
- A slot that is read late with no line assigned, after draining or because
  it was never assigned, shows background. The bench requires the column to
  be background and counted once.
- The specification gives no delay from a freed tracker entry to the next
  AR. The bench allows 16 core cycles, where the design takes up to 7.
- A write may wait at most eight APB cycles, the cycles after an APB reset
  included.
- After a re-lock cuts a line, the FIFO words of the cut line may cost the
  next active line. The bench allows that one line to be background and
  requires whole lines from the line after it.
- The AR pin slice holds at most two reads, so after AR has been stalled
  across a slot's deadline at most two reads of that slot's line may still
  go out once the slot is LATE.

Run lengths
-----------

The runs were shortened to keep the bench near the sign-off's 40 s. Each run now acts in the first frame in which every window
shows an input frame, ends once its last check is done, and measures the
workload over one frame. The input_faults run gets through its program with
fast sources. Simulated lengths, in core cycles, are fixed by the seeds:

============== =============== =============== ============
run            before          now             ends at (us)
============== =============== =============== ============
workload       55,093          38,057          331
genlock        38,057          34,540          300
reset_core     89,164          72,133          627
reset_video    81,145          46,840          407
reset_apb      72,123          58,383          508
refpulse       96,520          55,632          484
window         99,383          72,015          626
input_faults   89,169          40,613          353
late_burst     72,125          32,941          286
late_line      72,130          27,836          242
corners                        366,456         3,186
all            764,909         845,446
============== =============== =============== ============

The sign-off's bench check, six runs at a time, reports 46.3 s of
simulation (``rtl_simulation_s``, run make-signoff-10), over the 40 s
guideline, most of it in the corners run. The figure varies with the load
on the machine: size-top-1 read 38.3 s on the same bench.

Mutants
-------

The sign-off's mutant check was rerun with this bench on the RTL of release
1.0 at both levels, and both passed.

======== ======= ============== ============== ========================
level    draw    before         now            bar
======== ======= ============== ============== ========================
mvc_top  all     24 of 30       27 of 30       26 of 30
mvc_top  control 16 of 20       18 of 20       14 of 20
column   all     20 of 30       26 of 30       26 of 30
column   control 11 of 20       16 of 20       14 of 20
======== ======= ============== ============== ========================

The survivors, and why no test of specified behaviour reaches them:

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - mutant
     - change
     - reason
   * - top 1
     - ``u_axi.entry_busy[12]`` stuck busy in ``free_found``
     - It shows only when entry 12 is the one free entry while reads are
       wanted. The workload's measured frame has 31 reads outstanding and
       reads wanted for about 35 cycles, and entry 12 was never the free one
       then. ID 12 is still used, and no AR waits longer than 7 cycles.
   * - top 6
     - ``u_timing.vblank_start`` never reset
     - A lost reset that we found at no port. The flag keeps being clocked
       through every video reset, which lasts 20 cycles or more.
   * - top 23
     - ``u_regs.video_underruns[13]`` stuck at 0
     - Long counter. Bit 13 needs 8,192 line underruns, 61 ms of output.
   * - top 93, column 107
     - the full-queue term of the packer's ``tready``
     - The packer's queue never holds four words, because the top gives a
       slot within eight cycles of the flag. Fifteen inputs at one pixel a
       cycle with W saturated did not fill it either.
   * - column 7, 9
     - the push logic's decoding of the long-line state
     - Long lines, lines without ``tlast`` and a ``tuser`` in that state
       are all run with their frames checked, and neither mutant changes an
       output. The state's push appears to match the default branch.
   * - column 18
     - ``pixel_valid`` inverted in the condition that closes a line at a
       ``tuser``
     - Lines cut by the next ``tuser`` at 302 and 304 pixels are still
       written exactly with the mutant in place, at full rate and with the
       write buffer full.
   * - column 29
     - ``line_ends_next[2]`` inverted in ``queue_high``
     - The packer then asks for slots that it does not need. That costs
       write-buffer port cycles, and the port has room even at one pixel a
       cycle on every input.
   * - column 93, 99
     - the look-ahead terms of ``slot_wait``
     - ``tready`` then rises a cycle early. No run shows a pixel lost or
       doubled, so the packer's input register seems to absorb it.
   * - column 104
     - ``state == ACTIVE`` stuck true in ``bad_input``
     - It adds an error only where the input already has one, and the bit
       is sticky.

On the current RTL, the top's check also left mutants 8, 91 and 107, which
the bench now catches. Mutant 8 marks every word of column 0 as a line
start. After a re-lock that cuts line 0 inside column 0, the FIFO's
remaining words of line 0 then carry a start flag with tag 0, so the read
side stops dropping at each of them and loses line 2 and later lines as
well. The second re-lock of the corners run's relock_cut part finds
this with a background line 2. Mutant 91 keeps slot 12 in FILL when it is
read late, so its remaining bursts are still issued. The AR stall of the
same part sees six reads of the late line after the stall where two are
allowed. Mutant 107 keeps slot 15 in DRAIN once it has drained, so its next
line is read late. The third hold of the late_burst run drains slot 15, and
line 11 then shows background in column 3. Each mutant was applied by hand
to a copy of the RTL, and its run failed with seed 1, while the unchanged
RTL passed every run. Mutant 110 of the current draw (109 in the draw
above), which lets the compositor restart at any blank line, is caught by
the corners run's core_reset_late_blank part, because a core reset released
in blank line 17 or 18 then starts prefetch at line 18 or 19 and
``UNDERRUNS`` counts none of the next frame's 16 lines.

On the gated RTL of revision 1.1, ``mvc_tb`` alone catches 24 of 30 of the
partition's mutants (80%), below the bar of 26. Four survivors are of the
kinds that also survived on release 1.0's RTL. The two new ones invert the
clock at the cell of the slot clock gate ``u_packer2.g_slot[0]``, which is
new logic, and invert a constant bit in the ``take`` decode of the packer's
push, which is not.

``mvc_tb`` sees a partition only through the top. Four of its survivors (7,
18, 31 and 34) are faults at the partition's pins that none of its runs
turned into a wrong pixel or DRAM word: ``wb_queue_high`` raised a word
early or with an empty queue, ``wb_frame_first`` lost on a one-pixel first
line, and a burst reported complete while its slot still holds a burst
that the top has not read out. The first two only move or waste a write
slot, which changes no data at all, so no top-level run can catch them.
The port bench judges these pins directly and catches all four on every
seed (run ports-2). Release 1.1.1 therefore makes the port bench the
partition's own bench, and keeps ``mvc_tb`` beside it as the extra bench,
where it still tests the partition in its real surroundings. The
scores by bench, from sign-off's mutant check on the same draw:

============ ======= ================ ================= ============= ==========
level        draw    ``mvc_tb`` alone port bench alone  both          bar
============ ======= ================ ================= ============= ==========
column       all     24 of 30         28 of 30          28 of 30      26 of 30
column       control 15 of 20         19 of 20          19 of 20      14 of 20
============ ======= ================ ================= ============= ==========

``mvc_tb`` alone is release-column-1's count, the port bench alone
bench-swap-1's (1.1's port bench as the partition's own) and both together
make-signoff-6's. The 1.1.1 port bench, with the outcome checks and the
workload run of section Partition port bench, gives the same counts in
make-signoff-7 and in the partition's release run release-column-2.

Three survivors remain against both benches. For each, the reason that no
run of either bench can see it:

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - mutant
     - change
     - reason
   * - column 3
     - clock inverted at the cell of ``u_packer2.g_slot[0]``'s gate
     - The slot register then loads at the falling edge the value that it
       would take at the next rising edge. Nothing reads the slot in the
       half cycle between, so no port changes in a simulation without
       delays.
   * - column 8
     - a constant bit of the ``LONG_FRAME`` case item inverted in the logic
       of ``push``
     - Equivalent. The state then falls to the default branch for ``push``
       alone, and that branch pushes nothing either, because the state is
       entered only at word 0, position 0 with the line count at the frame's
       height, and none of these move before the next ``tuser``.
   * - column 110
     - ``read`` stuck at 0 in the write buffer's ``write_taken``
     - It shows only when the top gives a write slot and a read in the same
       cycle, which the interface forbids (Partition ports). ``mvc_wbuf``'s
       ``no_port_clash`` assertion stops any run that tries, on the correct
       design as well, so a bench that drove it would fail everywhere.

Sign-off names them so (partition's mutant check, make-signoff-7):

.. code-block:: text

   survivor 3 (all): rtl/mvc_clock_gate.sv:9: ... inverted at pin CLK of u_packer2.g_slot[0].u_clock_gate.u_cell
   survivor 8 (all): rtl/mvc_packer.sv:194: bit 2 of a constant inverted in 'take = 1'b1;', in the logic
                     of u_packer1.push (Yosys's $eq, pin B, bit 2 of 3)
   survivor 110 (control): rtl/mvc_wbuf.sv:45: u_wbuf.read stuck at 0 in '!read', in the logic of u_wbuf.write_taken

Line 194 of ``mvc_packer.sv`` is the ``PRE_FRAME, LONG_FRAME`` case item,
and bit 2 of ``LONG_FRAME`` (4) inverted gives ``START`` (0), which the
case item before it already takes.

Partition port bench
--------------------

``tests/column/mvc_column_ports_tb.sv`` drives ``mvc_column`` alone, from
four pixel sources and a model of the top, and judges it only at its ports.
It is the partition's own bench. A reference packer follows the
specification's Packer and Write buffer sections. The top model gives a
write slot within eight cycles of ``wb_queue_high``, reads only complete
bursts with the last word last, makes one access a cycle on each SRAM
port, and holds back read-outs to provoke the cases below. It has four
runs: ``+test=workload`` and ``+seed=1`` to ``+seed=3``.

The seeded runs (about 82,000 cycles, under 0.6 s each) have a directed
part and a random tail. The directed part covers pixels before the first
``tuser``, a second frame whose line 0 is one pixel with ``tuser`` and
``tlast``, long lines that are not a frame's last, lines without ``tlast``,
lines cut by ``tuser`` at a burst boundary while the previous line's burst
in that slot is still unread, short lines and cuts with every number of
pixels in the open word, and idle periods. The random tail mixes these,
changes ``cfg_frame_lines`` within a frame and resets the core in the
middle of traffic. Line-cache writes and reads run throughout.

The workload run drives the partition at the product's rates, and its
activity gives the partition's power. Each input sends 960x540p60 as a
quarter of 1080p60 (960 active of 1100 pixel times a line at 37.125 MHz,
paced by 297 of every 920 core cycles) in frames of four lines and one
blank line. The top model reads every burst out within 64 cycles of its
completion. On each active output line (16 of 20, 851.9 core cycles each)
the line cache takes 120 writes and 120 reads, and the DRAM data bus, which
the four partitions share, changes on every beat of all four columns. Power
counts two input frames after a warm-up frame, bounded by the FIGURE lines
``workload_start_ns`` and ``workload_end_ns``, and no input may stall in
them. The run then resets the core in mid-frame and checks one more frame.

The checks, in every run:

- ``tready`` is 0 during reset and in the first cycle after it.
- Both SRAM ports return read data exactly three cycles after a read and
  zero otherwise. Words that a short line skips keep their older data, and
  dropped pixels never reach the write buffer.
- ``wb_burst_done`` and ``wb_frame_first`` come in the expected order and
  number, and no burst is reported complete while its slot still holds a
  burst that the top has not read out.
- ``wb_queue_high`` is set only while the queue holds two or more words or
  a line's last word. While an input is idle, its queue holds at most one
  word and no line end.
- ``vin_error`` pulses once for each bad line or frame, counted exactly at
  idle points and at the end of a run.
- A pixel taken for a burst whose slot is still occupied (Packer): at most
  one, or two at a frame's first burst; the older burst reads out
  unchanged, every word; the held pixels are the first pixels of the new
  burst, in order, and the rest of that burst follows them.
- Write slots while a short line's skipped bursts wait (Write buffer): the
  top model gives them with ``wb_queue_high`` at 1 and at 0. No word leaves
  the queue, each skipped burst is reported only once its slot is free and
  reads out its older data, and the next line's words are then written in
  order to the right addresses.

To be sure that these two cases are reached, the top model holds back a
quarter of the burst-0 read-outs and one in sixteen of the others until
the next line has taken a pixel early, and one in three of the skipped
bursts' read-outs for 150 to 1,000 cycles. Each seeded run prints how often
each case happened and fails if one never did. With seed 1 there were 129
early pixels in mid-line, 88 at a line start and 61 at a frame start (37 of
them two), and 83 of 98 skip waits got slots.

``tests/cases/port_bench/run.sh`` (``make test-port-bench``, part of
``make test``) runs the bench on eight deliberate faults of the RTL, each a
patch applied to a copy, and passes only when the unchanged RTL passes and
every fault fails all three seeds with the message of the check meant for
it:

=============== ====================================================== =====================================
patch           fault                                                  caught by
=============== ====================================================== =====================================
early_write     a new frame takes slot 0 while it is still occupied    older burst reads out changed
tready_late     ``tready`` falls a pixel late                          two pixels taken for an occupied slot
tready_early    ``tready`` falls a pixel early                         no early pixel in mid-line
held_pixel_lost the waiting pixel is taken but not stored              held pixel reads wrong
skip_early      skipped bursts reported without waiting for their slot skipped burst reported while held
skip_no_slot    a skipped burst does not occupy its slot               skipped burst's older data
wait_write      the queue head is written during the skip wait         words taken in while waiting
wait_first_lost the first word after a wait is lost                    line after a skip wait reads wrong
=============== ====================================================== =====================================

Three of them also remove the RTL's ``no_double_slot`` assertion, which
would otherwise stop the run before the bench judges it. Of the runs'
reach checks, the mid-line one is seen to fail on ``tready_early``, and the
one for slots given with ``wb_queue_high`` at 0 failed in a copy of the
bench that gave none. The other reach checks have no bad input that we
found: removing every deliberate hold of burst 0 still left 45 early pixels
at frame starts in each seed.

The seeded runs passed with 100 seeds from random register starts (run
ports-4), as 1.1's bench did (ports-1). Against sign-off's mutated design
with seeds 1 to 3 (ports-2, 1.1's bench), the port bench catches every
drawn mutant of the partition but 3, 8 and 110 and those proved equivalent
or set aside, among them ``mvc_tb``'s survivors 7, 18, 31 and 34:

.. code-block:: text

   mutant 7:  BENCH FAIL cycle 10432: input 3: wb_queue_high with 1 words queued and no line end
   mutant 18: BENCH FAIL cycle 4012: input 1 line 4 burst 0: frame_first 0, expected 1
   mutant 31: BENCH FAIL cycle 8: input 3: wb_queue_high with 0 words queued and no line end
   mutant 34: BENCH FAIL cycle 12754: input 2 line 11 burst 7: reported complete while its slot
              holds a burst not yet read out

Late first line of a window
---------------------------

``+test=late_burst +late_first_line`` moves the second held burst to the
first line of a window (output line 4, column 3, input 13). Line 8, the
first line of the next window, then leaves the prefetch window while its
slot is still draining and is never assigned. The scheduler used to choose
a window's read buffer only on that first line, so the window stayed blank
for the whole frame with no underrun counted. The first line of a window
that is assigned in a frame now makes the choice (commit ``27765f2``), and
the run passes in sign-off's bench check at both levels.

Metal revision bench
--------------------

The metal revision's bench is ``mvc_tb`` with ``eco/error_clear/tb.patch``
applied to a copy, run on the revision's RTL (the base with
``eco/error_clear/rtl.patch``) by ``make bench-eco-clear``. It expects
``ID`` 0x4D564302 and tests the error clear of the interface's Registers
section in five of the existing runs and one new one, error_clear, so it
has twelve runs. Sign-off takes at most twelve runs a bench, so its late_line
run is followed by the corners run from a fresh bring-up
(``+test=late_line,corners``).

============== ==========================================================================
run            clears
============== ==========================================================================
input_faults   eight clears of ``INPUT_ERRORS`` with varied masks while bad lines keep
               arriving, a pair back to back, a write with no bit to clear, and
               ``STATUS`` written with 0 and then 1 in ``AXI_ERROR``'s bit
reset_core     a core reset inside a clear's wait, two clears while the core is in reset,
               and a clear in the first APB cycle after the reset ends
reset_video    a video reset inside a clear of ``AXI_ERROR``, and a clear in the first APB
               cycle after it ends
reset_apb      an APB reset that drops a waiting clear, and a clear in the first cycle
               after it ends
refpulse       ``STATUS`` written with all ones, which leaves ``LOCKED`` and
               ``INPUT_VALID`` as they were
error_clear    sixteen inputs in step whose cut lines give errors at known core cycles,
               around a clear of input 15 alone, so that errors land in the clear's cycle
============== ==========================================================================

A cleared bit must read 0 after the write unless its input had an error
near the clear, every other bit must match the model, a later bad line must
set a cleared bit again, and every clearing write must wait at least 2 and
at most 6 APB cycles (10 right after another clear). The RTL patch adds two
assertions in the core domain, ``no_lost_error`` and ``no_lost_axi_error``,
that an error in the cycle of a clear keeps its bit, because the ports
cannot tell a lost error from one that reached its bit a cycle later.

All twelve runs passed under sign-off's bench check (eco-bench-2), and the
base RTL fails the new checks. Eleven deliberate faults in a copy of the
revision's RTL failed the bench with the message meant for them
(``eco/error_clear/tb_notes.txt``): a lost clear of either register, the
wrong bit cleared, every error lost in the clear's cycle, ``apb_pready``
early or late, a core reset that does not end the wait, a write of zeros
that starts a handshake, ``STATUS`` bit 1 inverted, and a video or APB
reset handled wrongly. A clear that loses the cleared bit's own error in
its cycle fails the error_clear run on ``no_lost_error``. Two faults are
not caught: an AXI error lost in the cycle that clears ``AXI_ERROR`` (no
run puts an error response in that cycle, so ``no_lost_axi_error`` is
not seen to fail), and a clear that acts for as long as the request is
seen rather than for one cycle, which at the ports looks like errors
reaching their bits a little later.

Four-state runs
---------------

Sign-off's bench check runs the twelve runs in two states, with every
register and memory at 0 before the resets. A register that has lost a
reset to 0 therefore starts at its reset value there, and the bench sees
the fault only where a later reset should have cleared it and the stale
value reaches an output. The output FIFO's write index is such a register.
Without its reset, a core or video reset leaves the index where it was and
the read side drops the stale entries ahead of the first line-start word,
one a video cycle, long before beat 48 of the first line. In the twelve
runs every output of ``mvc_top`` then took the same value in every cycle
as with the reset (fifo-ports-1).

``make bench-four-state``, in CI, runs the same twelve runs, and the
twelve of the metal revision's bench on its RTL, in the simulator's four
states, where every register and memory starts from X. The kit's cell and
SRAM models are read as for the gate-level checks. ``tests/four_state/run.sh``
takes the runs, the sources and the first clock's period from the design
description, runs four at a time with one thread each, and judges each log
as sign-off's bench check does: the simulator exits 0, no line holds
``BENCH FAIL`` or an error, and the bench's last line is ``BENCH PASS``. A
time-out (300 s), a crash or a run without a verdict fails. All 24 runs
passed, each in 1 to 13 s (four-state-1).

``make test-bench-four-state``, also in CI, applies
``tests/cases/four_state/lost_write_index_reset.patch`` (the write index
without its reset) to a copy of ``rtl/``. The workload and reset_core runs
must fail with a wrong output line, and they do: from X the index never
becomes known, and whole lines leave ``vout`` as background
(``BENCH FAIL at 226255 ns: output underrun: line 5 background from beat
0`` in the workload run, four-state-bad-1). The target also sees the runs
fail without the simulator, on a time-out and on an unknown run name.

Limits: in the RTL an unknown ``if`` condition takes the ``else`` branch,
so a four-state RTL run can hide an X that a netlist would show; the
gate-level four-state check of each netlist covers that. The output
checker compares words under a mask and takes an X word as a match, so an
X reaches a verdict only where it changes a line's timing, a count or a
register read, as the write index's does. The partition's port bench and
the unit benches run in two states only.

Not covered
-----------

Borders wider than two pixels are seen only on lines that are all border,
because the window height stays at six lines. ``FRAME_LINES`` and
``DRAM_BASE`` are set once a run and never changed while traffic runs. The
counters' wrap at 65,536 and scan are not exercised here. In the
input_faults run the error write response sets ``AXI_ERROR`` first, so the
bit's response to the error read beat alone is not seen. The run holds the
one-pixel first line at the start of every input, since a later one would
meet a bit that is already set.

Checks of the layouts
---------------------

The sign-off command judges each level on its own and leaves a few targets
to the project. Short checks of our own cover them. The first five make up
``own-checks``, which ``make signoff`` runs after the sign-off runs of both
levels. Each check of our own has a make target that feeds it a bad input
and passes only when the check fails for the expected reason.
``test-own-checks`` runs those of the first five, of the updated kit and of
the scan chain files, also in ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - check
     - what fails it
     - bad inputs (target)
   * - scan shift (``check-scan-column``, ``check-scan-top``)
     - a chain that does not give back the shifted sequence after exactly
       its traced length, a flop on no chain
     - a swapped link, a flop without scan enable, a wrong chain count, a
       missing netlist or simulator, a time-out (``test-check-scan``)
   * - four states (``check-xstate-column``, ``check-xstate-top``)
     - a control output at X or Z after reset, an unknown SRAM enable or
       address
     - a flop without reset, an unknown SRAM enable (``test-check-xstate``)
   * - flat timing (``check-flat-timing``)
     - negative slack between registers of both levels, a driver without
       parasitics, a partition's registers more than 0.3 ns from the top's,
       an SRAM branch outside 0.8 to 1.2 ns
     - one partition without parasitics, the core clock cut to 7 ns, one
       partition's tree slowed by 25% (``test-check-flat-timing``)
   * - utilization (``check-utilization``)
     - a level outside its floorplan range
     - the partition's core cut to half (``test-check-utilization``)
   * - current density (``check-current-density-column``,
       ``check-current-density-top``)
     - a grid segment over the technology LEF's DC limit, a segment on no
       shape, a line that can't be read
     - the largest current scaled by 1000, a line cut short, a missing file
       (``test-check-current-density``)
   * - updated kit (``check-kit-update``, before synthesis and every later
       stage)
     - a banned cell left in a Liberty or any other cell changed, a layer's
       capacitance off its 1.10 or 1.06 (times 1.12 and 0.88 in the slow and
       fast corners' rules), a changed resistance, a missing view
     - a banned cell put back, TopMetal1 raised by 10%, the slow corner given
       the nominal rules, a missing view (``test-check-kit-update``, in
       ``test-own-checks``); the first two also as sign-off's faults in both
       sign-off runs
   * - pins and outline of release 1.0 (sign-off's frozen check, both
       levels)
     - a pin moved or on another layer, pins out of order along an edge
       or another outline than in ``signoff/pins_1.0``. The floorplan
       itself stops on a port missing from the view or a pin of the view
       that is no port.
     - none of our own, because the check is sign-off's
   * - hand-off timing (``check-handoff-sta``, in ``make handoff``)
     - an endpoint left unconstrained, an SDC that sources or reads a file or
       warns, a worst setup or hold of any level, mode and corner more than
       0.075 ns from the sign-off run's, a missing figure
     - the constraints that source the port-budget helper, ``clk_core`` cut
       to 8 ns, one stream input without its input delay
       (``test-check-handoff-sta``, in ``make handoff``)
   * - scan chain files (in ``make handoff``)
     - a chain that does not reach a scan-out port, a flop met twice, a scan
       flop on no chain, a chain across two clocks, a flop without
       ``scan_en`` as its scan enable, a missing file
     - one of each, made from the routed netlists
       (``test-check-scan-chains``, in ``test-own-checks``)
   * - channels (``check-top-floorplan``, in CI)
     - a channel between partitions over 30 um, measured from the placed
       partitions
     - the east partition one site further east (``test-check-channel``)

The scan check traces every chain from ``scan_out`` back to ``scan_in``,
through the partition instances at the top, and then simulates the routed
netlist in shift mode (``scan_en`` and ``test_mode`` at 1, every clock at
25 MHz). Each chain gets a 0011 marker and a PRBS-23 sequence 64 bits
longer than the chain. The functional inputs are left open, so a flop that
takes D instead of its scan input shows X. The top is simulated flat, with
the partition's netlist in all four instances.

The four-state check starts each routed netlist from X, asserts every reset
with the clocks running, releases it and runs traffic with ``scan_en`` and
``test_mode`` at 0. At the partition every output must be 0 or 1 at every
edge. At the top the handshakes, AXI4 addresses, lengths and IDs, stream
controls, ``apb_pready`` and ``apb_pslverr`` must be, ``m_axi_wdata`` and
``vout_tdata`` while their valid is high, and ``apb_prdata`` in a read's
access phase. ``scan_out`` means nothing in functional mode and is left
out. A checker bound to every SRAM fails on X on its enables or address,
because the SRAM's model would ignore it. The top run uses 4-line frames
set over APB, so DRAM writes, reads and active output lines all happen, and
then resets each domain alone in mid-traffic.

Flat timing reads the sign-off runs' netlists of both levels as one design,
with the partition's parasitics once for each of ``u_column0`` to
``u_column3``, and times ``func`` and ``shift`` at the slow and the fast
corner, one session each, with propagated clocks and 5% derates. Port
paths are listed but do not decide. Their budgets count from the mean clock
arrival at the top's registers, which sign-off judges at the top with the
partition's views, while in one flat design that mean takes in the
partitions' registers too. The functional sessions also measure
``clk_core`` at every register and SRAM clock pin of both levels.

Utilization counts cells and macros over the core, with fillers and decaps
left out and antenna diodes counted, against the floorplan check's ranges
(45 to 62% for the partition, 80 to 95% for the top), and holds the
synthesized partition on its floorplan to 52%.

Current density takes the average DC limits from the kit's technology LEF,
in mA per um of wire width and in mA per cut. The sign-off run's current
files give no widths, so the script rebuilds each supply net from the DEF
that the IR run used, with its wires, vias, block pins and the supply pins
of every placed cell and macro. Where the solver has moved a via's nodes
beside the via, the smallest via within 10 um is used.

The flat timing check reads the updated kit's Liberty, as the flow does,
and sign-off's parasitics, which were extracted on the updated kit's rules.
