Dartmouthine-MVC specification
==============================

Dartmouthine-MVC is the line-locked multiviewer compositor of a 16-input UHD
broadcast monitoring processor. It takes sixteen downscaled pictures of
960x540p60 and shows them as a 4x4 mosaic in one 3840x2160p60 raster. Every
input is written to external DRAM as it arrives, and every output line is
read back from four frame buffers just before it is shown. The block is built
on IHP SG13G2 at 115 MHz in two levels: the partition ``mvc_column``, hardened
once and placed four times, and the top ``mvc_top``.

Ports and registers are in :doc:`interface`. The floorplan and clocking are
below, the sign-off constraints in :doc:`constraints`, and the design review
of this plan in :doc:`design_review`.

Formats and rates
-----------------

Input ``n`` (0 to 15) is shown in mosaic column ``c = n / 4`` and row
``r = n % 4``, so partition ``c`` serves inputs ``4c`` to ``4c+3``. An input
beat is one 4:2:2 pixel of 16 bits, luma in bits 7:0 and chroma in bits
15:8. Chroma alternates Cb on even pixels and Cr on odd pixels, and passes
through unchanged. ``tuser`` marks the first pixel of a frame and ``tlast``
the last pixel of a line.

A line of 960 pixels packs into 120 words of 128 bits, eight pixels a word,
pixel ``i`` of a word in bits ``16i+15:16i``. The output stream uses the same
packing, eight pixels a beat.

The output raster follows the usual 3840x2160p60 timing, 4400 x 2250 pixels
in all at 594 MHz. At eight pixels a beat a line is 550 video cycles at
74.25 MHz (7.407 us, or 851.9 core cycles), of which 480 are active. Beat 0
of a line is the start of horizontal sync:

============ ========== =============
beats        pixels     part of line
============ ========== =============
0 to 10      88         sync
11 to 47     296        back porch
48 to 527    3840       active
528 to 549   176        front porch
============ ========== =============

The number of lines follows two registers. ``FRAME_LINES`` (540 at reset) is
the height of an input frame and of a window, so an output frame has
``4 * FRAME_LINES`` active lines followed by ``VBLANK_LINES`` (90) blank
lines. Smaller values serve bring-up and the testbench. The width of the
raster is fixed.

Output line ``Y`` of column ``c`` shows line ``l = Y % FRAME_LINES`` of input
``n = 4c + Y / FRAME_LINES``, in beats ``120c`` to ``120c + 119`` of the
active part.

DRAM layout
~~~~~~~~~~~

Each input owns three frame buffers. Word ``k`` (0 to 119) of line ``l`` of
buffer ``f`` (0 to 2) of input ``n`` lies at byte address::

    DRAM_BASE[4:0] << 27 | n << 23 | f << 21 | l << 11 | k << 4

so the line pitch is 2048 bytes and a frame buffer takes 2 MiB. A line goes
out as eight bursts: bursts 0 to 6 of 16 beats (words ``16b`` to
``16b + 15``) and burst 7 of 8 beats (words 112 to 119). No burst crosses a
4 KB boundary. All bursts are INCR with 16-byte beats, and writes have every
strobe set.

Bandwidth
~~~~~~~~~

Sixteen inputs write 16 x 1920 bytes x 540 lines x 60 frames, 995 MB/s, and
the raster reads the same amount. A 128-bit channel at 115 MHz carries
1840 MB/s, so each AXI4 channel is about 54% busy on average. Reads are
needed at the rate of active lines, not the frame average: 32 bursts (480
beats) per 7.407 us line, which is 4.32 bursts per microsecond or 1037 MB/s.

Outstanding reads and the latency they ride out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reads are tracked by ``OUTSTANDING_READS`` entries, one per outstanding burst.
The line cache holds three lines of lead, so the reads must keep pace with
active lines. An entry is held for the DRAM read latency plus about 0.2 us
while its beats stream in, so ``N`` entries ride out a latency of
``N / 4.32 - 0.2`` us:

============================ ========== =========================
``OUTSTANDING_READS``        latency    remark
============================ ========== =========================
8                            1.65 us
16                           3.50 us    planned size
19                           4.20 us    smallest count for 4.1 us
32                           7.20 us
============================ ========== =========================

The requirements quote 4.1 us at 16 entries. That figure takes 256-byte
bursts at the frame-average rate. With the active-line rate and the 8-beat
last burst of each line, 16 entries ride out 3.5 us, and 19 are needed for
4.1 us. The count is fixed at 32 after the first synthesis (see the runs record),
so the design rides out 7.2 us of DRAM read latency.

Clocks, modes and resets
------------------------

=========== =========== ================== ============ ==================================================
clock       port        period             setup margin domain
=========== =========== ================== ============ ==================================================
clk_core    clk_core    8.695 ns (115 MHz) 0.261 ns     partitions, scheduler, AXI4, compositor, FIFO write
clk_video   clk_video   13.468 ns (74.25)  0.404 ns     FIFO read, timing generator, output stream
clk_apb     clk_apb     20.0 ns (50 MHz)   0.600 ns     APB registers, window table holding registers
=========== =========== ================== ============ ==================================================

The three clocks are mutually asynchronous, and hold uncertainty is 50 ps
everywhere. There are two modes, ``func`` and ``shift``. In ``shift`` every
clock port carries 25 MHz, ``scan_en`` and ``test_mode`` are 1, and each
chain stays inside one clock domain, so no lockup latches are needed. Every
flop is on a chain. Clock gates are ``mvc_clock_gate`` (the kit's
``sg13g2_slgcp_1``), with the test enable on ``scan_en``.

Each domain has its own asynchronous reset, released through a reset
synchronizer in the top (``mvc_reset_sync``). In ``test_mode`` the
synchronizer is bypassed, so the reset pin drives the flops directly. A
partition takes the synchronized core reset on its ``rst_core_n``.

While a domain is in reset, none of its ports accepts a transfer:
``vinN_tready``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``,
``m_axi_rready``, ``m_axi_bready``, ``apb_pready`` and ``vout_tvalid`` are 0.

Core reset alone
  Clears the partitions, the scheduler, the AXI4 master, the compositor and
  the FIFO write side, with the triple-buffer state and every
  ``INPUT_VALID`` bit. The DRAM controller's port must be reset with it,
  because AXI4 can't abandon bursts in flight. The reset is carried into the
  video domain by a reset synchronizer and clears the FIFO read side too.
  The raster timing keeps running and active lines carry the background
  colour until the compositor restarts at the next frame. The receiver of
  the line-start message restarts with the core, so the core may take the
  line in progress as its first line-start message. Each window shows
  background until its input has delivered a whole frame again. The core
  copy of the registers returns to its reset values and takes the holding
  registers again as soon as the core leaves reset, a few APB cycles later.
  No DRAM write is issued before that copy is in force, so no burst goes to
  the reset value of ``DRAM_BASE``.

Video reset alone
  Clears the timing generator and the FIFO read side, and ``vout_tvalid``
  stays 0. A reset synchronizer carries it into the core domain, where it
  flushes the read side: the FIFO write side, the compositor and the
  scheduler's line-cache slots. The read tracker keeps running, because AXI4
  can't cancel reads. A slot with bursts still outstanding drains: it takes
  its remaining beats and is then freed, and no ``m_axi_arid`` is reused
  while it is outstanding. The receiver of the line-start message is reset
  too, so the sender's reset makes no false message. After the reset the
  generator starts at the first blank line, and prefetch and the compositor
  restart for the first line of the next frame. DRAM writes go on. The video
  copy of the registers returns to its reset values and takes the holding
  registers again as soon as the video domain leaves reset, while the first
  blank line runs.

APB reset alone
  Returns the registers to their reset values. The core and video copies
  keep their last values until the next update. The status bits and counts
  are not cleared by it, so a read in the first cycle after it returns their
  true values.

Units
-----

Partition ``mvc_column`` (10,500 cells at the first synthesis against 14,000 planned, four SRAMs):

============= ===============================================================================
unit          job
============= ===============================================================================
mvc_packer    one per input: takes a pixel a cycle, packs eight into a word, queues four words,
              follows ``tuser`` and ``tlast`` and repairs short and long lines and frames
mvc_wbuf      write buffer, two SRAMs side by side as 512 x 128; each input owns 128 words
mvc_lcache    line cache, two SRAMs as 512 x 128, four line slots of 128 words (120 used)
============= ===============================================================================

Top ``mvc_top`` (22,900 cells of its own at the first synthesis against 16,000 planned):

============= ===============================================================================
unit          job
============= ===============================================================================
mvc_sched     per-line request scheduler: prefetch in deadline order, write bursts round-robin,
              triple buffers, line-cache slots, both SRAM ports of every partition
mvc_axi       AXI4 master: pin slices, read tracker, W FIFO, B counters
mvc_comp      compositor: reads the line caches, draws borders and background, fills the FIFO
mvc_ofifo     12-entry dual-clock FIFO, core to video, with the line-start alignment
mvc_timing    raster timing generator locked to ``ref_line``, output stream registers
mvc_regs      APB registers, window table holding registers, copies to core and video
============= ===============================================================================

Wrappers: ``mvc_sram`` (the kit's 512x64 SRAM, ``A_DLY`` tied to 1, bit
mask all ones), ``mvc_clock_gate``, ``mvc_sync`` (two stages) and
``mvc_reset_sync``.

Packer
~~~~~~

A packer takes a pixel whenever ``tvalid`` and ``tready`` are 1. It assembles
words of eight pixels and counts words (0 to 119) and lines (0 to
``FRAME_LINES`` - 1). Every input line becomes exactly 120 words in the
write buffer, so one bad line damages only itself:

- Pixels before the first ``tuser`` after reset are taken and dropped.
- ``tuser`` starts a new frame at line 0. If the previous frame is inside a
  line, that line is closed as a short line first and still counts. A frame
  that then has fewer than ``FRAME_LINES`` lines is short, and the scheduler
  drops it.
- ``tlast`` before the 960th pixel (a short line) closes the line. The open
  word is completed with black pixels (``0x8010``), and the rest of the
  line's words are not written: they keep older data of that input. The
  line still reports its eight bursts complete.
- Pixels after the 960th of a line (a long line) are taken and dropped until
  ``tlast``. A line without any ``tlast`` ends after 960 pixels, and the
  following pixels up to the next ``tlast`` or ``tuser`` are dropped.
- Lines after line ``FRAME_LINES`` - 1 are taken and dropped until the next
  ``tuser`` (a long frame, which is shown with its first ``FRAME_LINES``
  lines).

Each of these cases, the pixels before the first ``tuser`` included, pulses
``vin_error`` once and sets the input's sticky bit in ``INPUT_ERRORS``.
``cfg_frame_lines`` is sampled at each ``tuser``.

A packer queues up to four words for the write buffer. ``tready`` is 0 when
the queue is full, when the write-buffer burst slot that the next word needs
still holds a burst that has not been read out (from one cycle late, as
described below), or during reset.
``wb_queue_high`` is a registered flag, set while the queue holds two or more
words, or holds the last word of a line. Without the second condition a
line's last word would wait for the next line's pixels, and a short line
ending in burst 0 would stall its input for good. The top then gives that
input a write slot (``wb_wr_slot`` with ``wb_wr_input``) within eight
cycles. The partition never takes the write buffer port on its own. A slot
given to an input whose queue head holds no data to write (the marker of a
line cut at a word boundary) makes no SRAM access.

``tready`` comes from a register and is 0 in the first cycle after a reset
ends. A burst slot counts as occupied from the first pixel accepted for it.

Since ``tready`` comes from a register, it falls one cycle late when the
next pixel starts a burst whose slot is still occupied. The packer can then
take one pixel for that burst, its first, or two at a frame's first burst,
where only the ``tuser`` pixel itself shows that the frame needs slot 0.
These pixels wait in the packer's input and hold registers. Nothing is
written to the slot, and no further pixel is taken, until the top has read
the last word of the burst that occupies it. The older burst therefore
reads out unchanged, and the waiting pixels become the first pixels of the
new burst, in order.

Write buffer
~~~~~~~~~~~~

Word ``k`` of input ``R``'s current line lies at address ``{R, k}`` (burst
``k / 16``, word ``k % 16``), so each input owns one line of 128 words as
eight burst slots. A burst slot is complete when its last word (word 15, or
word 7 of burst 7) is written, or when a short line skips it. The partition
then pulses ``wb_burst_done`` for that input, with ``wb_frame_first`` on the
first burst of a frame. A burst slot is free again when the top reads its
last word. The top knows each input's line and burst by counting these
pulses, and restarts the count at ``wb_frame_first``.

The bursts that a short line skips are reported one at a time and in
order, each as soon as its slot is free, because the slot may still hold
the previous line's burst of the same number. Until the last of them is
reported, the packer's queue does not move. A write slot given to the input
in that time makes no SRAM access and takes no word, although
``wb_queue_high`` may be 1. The next line's words wait in the queue
(``tready`` falls when it is full) and are written in order once the
skipped bursts are reported. A skipped burst's words keep their older data
and are read out like any other burst, and no word of the next line is lost
or written into an occupied slot.

Both SRAM ports are scheduled by the top, one access a cycle, and every read
returns after exactly three cycles: request register at the partition edge,
SRAM access, output register at the SRAM pins. The output register is zero
in every cycle that returns nothing, so the top merges the four partitions'
buses with OR gates.

Line cache
~~~~~~~~~~

Slot ``s`` (0 to 3) of a partition holds output line ``Y`` with
``Y % 4 = s`` for its column. Word ``k`` lies at address ``{s, k}``. Writes
come from DRAM read data on ``lc_wr_data``, one bus to all four partitions,
and reads go to the compositor. The top schedules every access, and a read
returns after three cycles, zero otherwise, as in the write buffer.

Scheduler
~~~~~~~~~

The scheduler owns the triple-buffer state of every input and the slot
states of every line cache, and it drives both SRAM ports of every
partition.

Write side. Each input has buffers 0, 1 and 2 and the roles W (being
written), L (latest complete, with the ``INPUT_VALID`` bit) and R (being
shown). W differs from L and from R at all times.

- A complete write burst is issued with ``m_axi_awid`` equal to the input
  number, so the B responses of one input return in order.
- Inputs with complete bursts are served round-robin in partition order
  (inputs 0, 4, 8, 12, 1, 5 and so on), so one partition seldom serves two
  bursts in a row.
- Writes are held back only while the prefetch lead is short and tracker
  entries are free, and never for an input that already holds six complete
  bursts.
- The first burst of a frame is issued only once every B response of the
  previous frame has arrived.
- A frame is complete once the bursts of its first ``FRAME_LINES`` lines
  (the core copy) have been issued. When the last B response of a complete
  frame arrives, L becomes W, ``INPUT_VALID`` is set, and W becomes the
  buffer that is neither L nor R. This happens once a frame.
- A copy that lowers ``FRAME_LINES`` inside a frame can leave the frame with
  more lines than the copy. The frame is then published as above and shown
  with its first ``FRAME_LINES`` lines. The bursts of its later lines are
  written at their own line addresses into the buffer that is W when they
  are issued, are never read, and publish nothing.
- A frame that ends short is dropped: W stays, and L does not change.

Write data is credit-based. The scheduler reads a burst's words from the
write buffer only while the W FIFO at the pins (8 entries) has room for
every word in flight. The round trip is request register, partition input
register, SRAM, partition output register, W FIFO.

Read side. The video domain sends a line-start message for every line,
active or blank, four ``clk_video`` edges before the line's beat 0 (on beat
546 of the line before), where the generator's count starts the line. The
message carries the line number and the raster size (``FRAME_LINES`` and the
frame's total line count) of the video copy that numbered the line. A
reference edge that moves beat 0 leaves the message where it was, and a
re-lock sends it one edge after the new beat 0. A video reset in the last
four beats of a line can therefore leave the next line's message with the
core, which may issue reads for it until the flush takes effect. The core
judges each message by the raster size that came with it, never by its own
copy. After the message for line ``Y`` the next three active lines after
``Y`` may be prefetched, in deadline order (line, then column 0 to 3), 32
bursts a line. A slot goes through these states:

======== ======================================================================
state    meaning
======== ======================================================================
FREE     holds no line
FILL     assigned to line ``Y``; counts issued and returned bursts
READY    all eight bursts returned, or a blank slot that needs no read
READ     the compositor reads it on time
LATE     the compositor reads it past its deadline; no more bursts are issued
DRAIN    left with bursts outstanding; takes no new line until they return
======== ======================================================================

Reads issued before a LATE slot's deadline still go out. The AR pin slice
holds a second read behind one that waits for ``m_axi_arready``, and that
read is sent once the first is accepted, possibly after its line's
deadline. Its slot drains its beats.

A FREE slot of column ``c`` takes line ``L`` as soon as it is free and the
compositor has left column ``c`` of line ``L - 4``. Without the second
condition a slot that drains can free while the compositor, a line behind
the line starts, has yet to read it for line ``L - 4``, take line ``L``, and
be shown as line ``L - 4`` with no underrun counted (found by the read-side
model). READY is not
stored: it is FILL with all eight bursts returned, and a blank slot is
assigned as FILL with eight bursts issued and returned. An input's read
buffer R is chosen as L when the first of the window's lines in that frame
is assigned its slot, normally its first line three lines ahead, and the
choice between showing the input and a blank window holds for the whole
output frame. A first line whose slot is still draining is skipped (read
late), and the next line assigned makes the choice, so the rest of the
window is still shown. If that
meets the last B response of a frame in the same cycle, R takes the old L
and W moves to the third buffer. If the input
has no complete frame yet (``INPUT_VALID`` 0), or its window is disabled,
its slots in that frame are blank: no read is issued and the compositor
draws background, with no underrun counted.

The prefetch lead is short when the next read to issue belongs to the line
being shown or the next one. In vertical blanking, lines 0 and 1 of the next
frame count as the line being shown and the next. A frame is published only
if it has at least the core copy's ``FRAME_LINES`` lines, and at most once.
Each input counts at most 31 write bursts awaiting their B response and
issues no more beyond that. R beats with an ID that has no busy tracker
entry are dropped (an assertion reports them). W beats can reach the pins
before their AW is accepted, as AXI4 allows. A packer that was given a slot
gets no other for three cycles, because its flag takes four cycles to come
back.

The read pipeline runs in three steps. At issue, one cycle reads the slot
table and the free tracker entries and writes both, and loads the AR pin
slice. A beat at the head of the R pin slice is taken in a cycle in which
the compositor makes no request to that column's line cache. That cycle reads
the tracker entry of ``m_axi_rid``, loads the line-cache request with address
``{slot, 16 * burst + beat}``, and counts the beat. On ``rlast`` the entry is
freed at the end of that cycle and the slot's returned count rises one cycle
later. A compositor decision and a returned count that meet on one slot in
one cycle both take effect, and a DRAIN slot is checked every cycle against
the registered counts, so a slot never frees in the cycle of its last
return. The compositor's state change wins over the drain check on one
slot, and a flush wins over everything, FREE slots included. No read is
issued in a cycle with a flush, because the flush would free the slot on
counts that miss that burst.

Compositor
~~~~~~~~~~

The compositor takes output lines in order, and each line column by column,
120 words a column. It takes a column of line ``Y`` only once the latest
line-start message is for line ``Y - 1``, ``Y`` or ``Y + 1``, and the 120th
read of a column waits for the message of line ``Y``, so a slot is never
freed while its line is still in the prefetch window. At a column's start, a
READY slot becomes READ. A slot that is not READY is waited for until the
line-start message of its line has arrived (its deadline), then read as it
stands (LATE), and one underrun is counted. A LATE slot that holds no line,
because it was still draining or was never assigned, is drawn as background
like a blank slot, and no word of it is read. At a column's end the slot
becomes FREE, or DRAIN if bursts are still outstanding.

Once the line-start message of line ``Y + 1`` has arrived, the display has
passed line ``Y``. The compositor then reads no more words of line ``Y`` and
writes none into the FIFO: the rest of the current column is skipped in one
cycle, and each later column of the line is taken (READ or LATE) and freed
at once. This happens only when the display has moved on without the
compositor, as after a re-lock that cuts a line short.

Every word passes through one register that replaces pixels by the border
colour or the background colour, then into the FIFO. Pixel ``x`` (0 to 959)
of window line ``l`` is border if ``x < B``, ``x > 959 - B``, ``l < B`` or
``l > FRAME_LINES - 1 - B``, where ``B`` is the window's border width (0 to
15 pixels). A colour ``{Y, Cb, Cr}`` gives ``{Cb, Y}`` on even pixels and
``{Cr, Y}`` on odd ones. A disabled window or a blank slot shows background.

The round trip from decision to FIFO is seven core cycles: the
compositor's request register, the line-cache request register in the
scheduler, partition input register, SRAM, partition output register, top
merge register, border and background register, FIFO write. The
compositor's own request register was added after the first placement,
where the decision fed the scheduler's R-beat step across the band in the
same cycle and missed the clock by 0.83 ns. The FIFO has 12 entries, which
caps the round trip at 10 cycles. The compositor reserves a
FIFO entry when it issues a read, and issues only while an entry is free.

In the core, the start of vertical blanking is the line-start message of
line ``4 * FRAME_LINES`` by the raster size sent with it, which is the
message at which the video domain takes its own copy. The raster size that
the messages carry changes only there, so a copy never lands inside a frame
that prefetch and the compositor have started, and the read buffers chosen
in that frame hold for all of it. A copy pending for both domains lands in
both at the same start of blanking, unless ``UPDATE`` is set within about
40 ns of it. The video domain looks for a pending copy on beat 547 of the
last active line, one video cycle after its start of blanking, and the core
about five core cycles later, so such an ``UPDATE`` can reach the core copy
a frame before the video copy. That frame is then composed with the core
copy's window table, ``BACKGROUND`` and ``DRAM_BASE`` on the old raster.

After any reset or flush, the compositor and the prefetcher restart at a
line-start message of a blank line at least three lines before the next
frame's line 0, each judged by the raster size sent with its message, and
the compositor starts with that frame's line 0. The restart thus falls in
the blanking of the raster being shown, even while the core copy holds
values that the video copy has yet to take, as after a core reset with an
``UPDATE`` pending.

Output FIFO
~~~~~~~~~~~

The FIFO carries 128 data bits, a line-start flag on the first word of each
line and the four low bits of the line number with it. It has 12 entries
and Gray-coded pointers. On beat 46 of each active line ``Y``, for the word
of its first active beat, the read side looks at the head:

- If the head is the line-start word of line ``Y``, the line is sent from the
  FIFO. Should the FIFO run empty inside the line, the rest of the line is
  background, one underrun is counted, and the remaining words of line ``Y``
  are dropped.
- Otherwise the whole line is background and one underrun is counted. A
  head whose tag is one to seven lines ahead of ``Y`` (modulo 16) belongs to
  a later line and stays. Any other head is dropped, and the read side goes
  on dropping, one entry a video cycle, also in blanking, until the head is
  a line-start word of a later line or of tag 0.

Tag 0 stops the dropping as well, because at the frame wrap the line after
the last active line is line 0, whose tag need not follow on. The rule
assumes that the compositor stays within seven lines of the display, which
the four-slot line cache ensures. A late line therefore costs exactly one
line, and a slip never carries into the next line. At most one underrun is
counted per line.

The read side is cleared by a video reset and by a core reset, so during a
core reset active lines carry background, are not counted, and the count in
``UNDERRUNS`` bits 15:0 restarts from 0. A reset leaves the read side
dropping, so a line whose beat 46 lay in the reset is not counted either,
even when the reset ends before the line does. The first line counted is the
first whose beat 46 comes after the reset.

Timing generator
~~~~~~~~~~~~~~~~

The generator counts beats (0 to 549) and lines (0 to
``4 * FRAME_LINES + VBLANK_LINES - 1``). A blank line is numbered
``4 * FRAME_LINES`` plus its place in the blanking, from the video copy in
force. A copy taken at the start of blanking therefore renumbers the rest of
that blanking, and the messages of those lines carry the new raster size,
so the core finds the next frame's line 0 three lines ahead as usual. After
a video reset the first blank line's line-start message and the start of
vertical blanking leave on the third rising edge of ``clk_video`` after
``rst_video_n`` rises, and that line's beat 0 is the seventh edge.
``vout_tvalid`` is 1 on active beats only, ``vout_tuser`` on beat 48 of line
0, and ``vout_tlast`` on beat 527 of an active line. Active beats carry the
FIFO's word or the background colour.

With ``GENLOCK_EN`` set, the generator follows ``ref_line``, whose rising
edge marks beat 0 of a line:

- The reference is in step when the clock edge that first samples
  ``ref_line`` high lies 48 edges before the first edge that samples
  ``vout_tvalid`` high for that line's first active beat. That edge is
  beat 0.
- A rising edge within four beats of beat 0 (beats 546 to 549 or 1 to 4)
  moves beat 0 to that edge. An early edge starts the next line, a late one
  restarts the current line from beat 0. Only blanking is shortened or
  lengthened.
- An edge further away is ignored for the phase. After three edges in a row,
  each 550 beats after the one before, at a phase outside that window, the
  generator re-locks: the third edge starts a new line at beat 0. A line cut
  short by a re-lock is not completed. The compositor writes no more of its
  words (see Compositor), so only the words of the cut line that the FIFO
  already holds stand in the way. They cost at most the next active line,
  which is then background and counted once, and the line after it is sent
  from the FIFO. The output stages still carry the cut line's last five
  beats, so they go out on beats 0 to 4 of the line that the re-lock starts,
  with ``vout_tvalid`` 1 where the cut line was active.
- A missing edge leaves the generator running on its own count.
- ``LOCKED`` is set by an edge within the window or a re-lock. It is
  cleared on beat 6, just past the window, of the eighth line in a row
  without an edge within the window.

With ``GENLOCK_EN`` clear the generator runs free and ``LOCKED`` is 0.

Registers and their copies
~~~~~~~~~~~~~~~~~~~~~~~~~~

APB writes go to holding registers in the APB domain. The core keeps a copy
of the window table, ``BACKGROUND``, ``FRAME_LINES`` and ``DRAM_BASE``, and
the video domain a copy of ``BACKGROUND``, ``FRAME_LINES``,
``VBLANK_LINES`` and ``GENLOCK_EN``. The core copy's ``FRAME_LINES``
sizes the input frames on the write side. The output raster is the video
copy's, and the line-start messages carry its size to the core. Setting ``UPDATE`` marks a copy pending
for both domains. A domain takes a pending copy at its next start of
vertical blanking by a four-phase handshake:

1. The domain raises its request.
2. The APB side, seeing the request while the copy is pending, raises the
   grant and holds writes to the holding registers (``apb_pready`` 0).
3. The domain, seeing the grant through a synchronizer, loads its copy from
   the holding registers in one cycle, lowers the request and raises its
   acknowledge.
4. The APB side, seeing the acknowledge, clears the pending copy and lowers
   the grant, which frees writes. The domain lowers its acknowledge once the
   grant is gone.

``UPDATE`` reads 1 while either copy is pending. A write held by a copy
waits at most eight APB cycles. A domain that leaves reset asks for a copy
at once on its own, without ``UPDATE``, so its copy takes the holding
registers as they stand a few APB cycles after the reset ends. With an
``UPDATE`` pending, that copy holds the new values while the other domain's
holds the old ones until its own next start of vertical blanking, or until
the next ``UPDATE`` if an APB reset clears the pending copy first. The read
side follows the raster size of the messages through that interval. Only a
core reset that ends inside a blanking that began before the ``UPDATE`` was
written lets prefetch and the compositor restart ahead of the video copy,
and the next frame is then composed with the core copy's window table,
``BACKGROUND`` and ``DRAM_BASE`` on the raster of the video copy. A grant can
outlast a domain reset by a few APB cycles, so the domain's grant
synchronizer resets to 1 and the domain raises its request only once that
synchronizer shows no grant. The domain's reset, carried into the APB
domain, also clears the APB side's copy of the request at once, so no
request from before the reset is granted after it. A copy is therefore never
loaded under a grant that is about to fall. If a domain's request falls for
two APB cycles with no acknowledge, the domain was reset: the grant falls
and the copy stays pending. A write therefore never waits for a domain in
reset. The holding registers reset synchronously, two APB cycles after
``rst_apb_n`` falls, while the grant resets at once, so a domain that is
sampling under a grant stops before the data changes. A copy that an APB
reset meets (one under grant, or a domain's own copy after its reset) takes
the holding registers either as they stood before the APB reset or at their
reset values, never a mix. A domain ignores a grant while it sees no pending
copy.

Data paths and their cycles
---------------------------

R data goes from the pin slice straight to all four partitions on one
128-bit bus, with a write enable to one of them. The top schedules every
line-cache access, so a collision between an R beat and a compositor read is
settled there: the compositor wins and the R beat waits in the pin slice
with ``m_axi_rready`` 0.

A partition drives zero on ``wb_rd_data`` and ``lc_rd_data`` in every cycle
in which it returns nothing, and the top merges the four partitions' buses
with OR gates along the band.

Every 128-bit bus that crosses a partition edge goes flop to flop in one
cycle, over up to 3.4 mm of top wiring.

Floorplan
---------

The partition is a tall rectangle of about 950 x 1805 um (1:1.9) at 52%
utilization, where utilization counts cells and macros over the core. Each
SRAM is 784.48 x 191.34 um with every pin on one long edge. The SRAMs stay in
R0 or MX, never rotated, so their Metal4 supply pins run upright under Metal5
straps, and each pair faces a shared logic channel. From north to south:

================ ================== =========================================
band             height (um)        holds
================ ================== =========================================
input            350                ``vin`` pins on the north edge, packers
write buffer     191 + 100 + 191    SRAM in R0 (pins down), channel, SRAM in MX
middle           340                write-buffer and line-cache control
line cache       191 + 100 + 191    the same arrangement
south            150                boundary registers, every other pin
================ ================== =========================================

The band heights above are the plan's first estimates. The first
synthesis's area gave a core of 918.24 x 1746.36 um (1:1.90, 51.95%) in a
die of 938.40 x 1769.04 um, with bands of 368.10, 482.40, 262.26, 482.40 and
151.20 um from north to south (runs record, partition floorplan). At that
ratio and utilization the side gaps are 67 um, not 80. They carry the
vertical buses, and Metal5 and TopMetal1 pass over the SRAMs. Signals route
on Metal1 to TopMetal1, and the partition's supply pins are its TopMetal1
straps.

The top places the four partitions in a row, west to east by column, with
channels of 29.76 um that hold only repeaters and straps. A 30 um strip on
the north holds the stream port buffers, and a band on the south holds the
top's logic. The plan's 230 um band overflowed global routing by a fifth of
the die, because the top came out at 22,900 cells instead of 16,000, and
the band is now 400.68 um high. The die is 3852.48 x 2207.52 um (runs
record, top channels and port registers). The band's horizontal
tracks on Metal3 and Metal5 (about 1,090) carry the three 128-bit buses and
their control, about 430 wires. The band holds the units in regions, west
to east: APB registers, compositor, scheduler, AXI4 master, output FIFO,
timing generator. The compositor, with the core copy of the window table,
sits next to the APB registers, so only the APB handshake crosses to it,
and next to the scheduler, whose slot table it reads every cycle. Its
words then cross the band once, flop to flop, to the FIFO at the east end.
The plan put the compositor at the east end, where its decisions crossed
the AXI4 region to the scheduler and back within one cycle (runs record,
top placement).

======= ============================================================ ============================================
edge    ports                                                        units nearby
======= ============================================================ ============================================
north   ``vin<n>_*`` above column ``n / 4``                           port buffers only
south   ``m_axi_*`` at the middle, ``clk_core``, ``rst_core_n``      AXI4 slices and tracker, scheduler beside
east    ``vout_*``, ``ref_line``, ``clk_video``, ``rst_video_n``     output FIFO, timing generator
west    ``apb_*``, ``clk_apb``, ``rst_apb_n``, ``scan_*``,           APB registers, compositor
        ``test_mode``
======= ============================================================ ============================================

The top routes to TopMetal2. TopMetal2 straps run east to west and are fed
where the chip grid meets them at the west and east edges. They join the
partitions' TopMetal1 pins by vias. Static IR drop is shared out as 2.0% for
the top and 1.0% for the partition, because the drops add.

Clock tree
~~~~~~~~~~

The core clock enters at the south middle. In the partition the SRAMs' clock
pins take an early branch, about 1.0 ns ahead of their flops at the slow
corner. That eases the SRAM read (6.50 ns clock-to-output at slow with a
real load and slew) and the SRAM input hold (``A_DIN`` and ``A_BM`` need up
to 1.07 ns at slow and 0.41 ns at fast, ``A_ADDR`` 0.85 and 0.34). The setup
of ``A_MEN`` and ``A_WEN`` (up to 0.85 ns at slow) still leaves about 6.5 ns
for the paths into the SRAM. The top's tree allows for the insertion delay
that the partition's views give. Port budgets count from the mean clock
arrival at the registers, so insertion delay is not part of them, and the
port registers stay within 300 ps of that mean.

Spare cells
~~~~~~~~~~~

Both levels carry a pool of spare cells, so that a functional fix can be
made in metal alone. A spare group is 16 cells:

==================== ===== ==========================================================
cell                 count use
==================== ===== ==========================================================
``sg13g2_sdfrbpq_1`` 2     register with reset, the kind the design's registers use
``sg13g2_inv_2``     2     inverter
``sg13g2_nand2_1``   2
``sg13g2_nor2_1``    2
``sg13g2_and2_1``    1
``sg13g2_or2_1``     1
``sg13g2_xor2_1``    1
``sg13g2_mux2_1``    1
``sg13g2_buf_2``     1     buffer for a short net or a hold repair
``sg13g2_buf_8``     1     buffer for a long net or a large load
``sg13g2_tiehi``     1     constant 1
``sg13g2_tielo``     1     constant 0, which also ties the group's inputs
==================== ===== ==========================================================

Each level gets one group for every 800 standard cells that its layout of
release 1.1.1 places (2%), rounded up: 21 groups (336 cells) for the
partition's 16,553 cells and 52 groups (832 cells) for the top's 41,073.
The groups stand on a regular lattice over the area where a fix is most
likely, since most fixes touch control logic. In the partition that is
the input band (packers), with two rows of seven, and the middle band
(write-buffer control), with one row of seven. In the top it is the south
band, with four rows of thirteen across its whole width, from the APB
registers to the timing generator. Each column and row of a band's lattice
sits at the middle of its share of the band, so no point of these areas
is more than about 150 um from a group in a straight line.

The pool is placed after global placement, before repair and detailed
placement, and legalized with the rest. At the top, where the unit
regions tile the band, each group joins the region under its point, so
that legalization keeps it in the band. Every input of a spare cell is
tied to the group's ``sg13g2_tielo``, a flip-flop's clock and reset too,
every output is left open, and every spare cell and tie net is marked
don't-touch, so no later step removes, resizes or buffers them. A tie net
carries no timing, so one tie cell serves the group's 31 inputs. A fix
that uses a spare flip-flop moves its reset and clock off the tie net, the
clock onto a leaf net of the clock tree near it.

Spare flip-flops are not in a scan chain. A revision that puts one into
use lists it in the scan chain description as unscanned, with the faults
that it leaves untested, rather than stitching it into a chain by metal: a
metal stitch would reroute chain segments in the densest band and change
the chain lengths that the tester's patterns are built for, and a fix uses
few flip-flops.

Timing budgets
--------------

================== =============================================================================
path               budget at the slow corner
================== =============================================================================
AXI4 ports         8.695 - 5.65 - 0.261 = 2.78 ns inside: pin flops within about 100 um of their
                   pins, nothing but a buffer between
SRAM read          8.434 - 6.83 (6.50 ns with 5% derate) + 1.0 (early SRAM clock) = 2.6 ns
stream inputs      8.695 - 3.5 - 0.261 = 4.93 ns to the packer's input register
output stream      13.468 - 6.0 - 0.404 = 7.06 ns from the output register
``ref_line``       13.468 - 5.4 - 0.404 = 7.66 ns
APB                20 - 10 - 0.6 = 9.4 ns
partition edge     one cycle flop to flop, including up to 3.4 mm of top wiring (about 2.5 ns)
================== =============================================================================

Verification
------------

The reference model (``tb/mvc_model.sv``) follows this specification and
gives the scoreboard the expected DRAM contents and output pixels. The
self-checking testbench and its runs are described in
:doc:`verification`.
