Protocol models
===============

The scheduler's read side and the triple-buffer handover are checked in
three Murphi models, at the smallest sizes at which requests still collide.
They follow the Scheduler and Compositor sections of :doc:`specification`.
Every rule break shows up as a failed assertion, invariant or liveness
property, and a message that arrives in a state that doesn't expect it is an
error. The models live in ``model/`` and run with ``make model`` (outside CI)
through rumur, from the Debian package ``rumur``.

The models
----------

``readside.m`` models the read side as messages. The prefetcher assigns
slots and issues reads to a read tracker, DRAM returns R beats of different
IDs in any order and interleaved (the beats of one ID in order), and the
compositor takes the slots column by column. A video reset flushes the
slots at any point, and the restart follows. Blank slots come from a window
whose blank choice can change between output frames.

``framebuf.m`` models the triple buffers of one input. Complete bursts wait
in the write buffer, write bursts go out with B responses in order, a frame
can end short, and the last B response of a complete frame publishes it as
L. Once per output frame the reader takes L as R and reads the window's
lines, or shows a blank window. The last B response of a frame and the
reader's choice can also fall in one cycle.

``pipeline.m`` models the read side one core cycle at a time. Every unit
reads the registers as they stood at the start of the cycle and writes their
next values: IS, RB, RC, the compositor, the drain check, slot assignment,
the flush, the AR and R pin slices, and the line-cache port with its request
register in the top and input register in the partition. Nothing else stalls
or bypasses. In each cycle the environment chooses whether a line-start
message arrives, whether DRAM accepts the AR and which outstanding ID sends
its next beat, and whether a flush comes.

The sizes are scaled together. A slot holds line ``Y`` with ``Y`` modulo the
slot count, and the prefetch window is one line shorter than the slot count,
as three lines are to four slots in the design.

=============================== ============ ============ ============ ===================
size                            readside     framebuf     pipeline     design
=============================== ============ ============ ============ ===================
columns                         2            1 window     1            4
slots per column                2                         2            4
prefetch window                 1 line                    1 line       3 lines
bursts per line                 2            1            2            8
beats per burst                 2                         2            16 (8 in the last)
tracker entries                 2                         2            ``OUTSTANDING_READS``
R pin slice                                               2 entries
active and blank output lines   4 and 2                   4 and 2      2160 and 90
lines per input frame                        2                         540
write bursts queued per input                2                         8
video resets per run            0 or 1       0 or 1       0 or 1       any
=============================== ============ ============ ============ ===================

The checks need some state that the hardware doesn't keep. Every read burst
carries its output line, and every slot records which of its bursts
(``readside.m``) or words (``pipeline.m``) hold data of its line. In
``framebuf.m`` every buffer line records the tag of the input frame that
wrote it, the frame count modulo 5.

What is checked
---------------

.. list-table::
   :header-rows: 1
   :widths: 50 32 18

   * - property
     - how
     - models
   * - no ``m_axi_arid`` is reused while outstanding
     - DRAM rejects an AR for an ID it still serves
     - readside, pipeline
   * - the outstanding bursts of a slot equal its busy tracker entries, plus a
       return on its way to RC
     - invariant
     - readside, pipeline
   * - no R beat comes for an idle ID, out of order or for the wrong burst
     - assertion at each beat
     - readside, pipeline
   * - no beat lands in a FREE, READY or READ slot, nor in a slot assigned to
       another line
     - assertion where the beat is written (the SRAM in pipeline.m)
     - readside, pipeline
   * - a READY slot holds every burst of its line
     - invariant
     - readside
   * - an on-time read finds its word written for its line
     - assertion at the SRAM read
     - pipeline
   * - the compositor finds its own line in a READY or FILL slot, so lines are
       shown in order
     - assertion at the column start
     - readside, pipeline
   * - W is neither R nor L, and writes go only to W
     - invariant, assertion at each AW
     - framebuf
   * - no write is outstanding to R while it is shown
     - assertion at each window line
     - framebuf
   * - L holds one complete frame with all its B responses
     - invariant, assertion at publication
     - framebuf
   * - a window shows lines of one input frame in an output frame, the newest
       complete one when R was chosen
     - assertion at each window line
     - framebuf
   * - no state in which every move leaves it unchanged
     - rumur's stuttering deadlock check
     - all
   * - the read side gets back to reading on time with every slot drained and
       every tracker entry returned
     - liveness
     - readside
   * - every draining slot is freed
     - liveness
     - pipeline
   * - the newest input frame is shown, and the writes drain
     - liveness
     - framebuf

A liveness property holds when from every reachable state some state that
satisfies it can still be reached. In ``readside.m`` and ``pipeline.m``,
states with a video reset still to come are exempt, because the reset would
count as a way out. The same states without it are checked from the start
state that has no reset. Each property
costs a slow pass over the states, so ``pipeline.m`` keeps only the drain.

Note that the deadlock check finds little here, because the raster never
stops sending line starts. Progress is really checked by the liveness
properties.

Running
-------

The top-level ``Makefile`` includes ``model/model.mk``. ``make model``
translates each model with rumur, compiles the verifier with ``-O2 -mcx16``
and runs it with 8 threads (``MODEL_THREADS``). Output goes to
``build/model/``, one log and a one-line summary per model. A model fails
when the verifier reports an error or runs past 300 s (``MODEL_TIMEOUT``),
since a model that slow has to be cut down.

The last run of ``make model``, on a machine shared with other jobs:

=========== ============ ============= ========== ======
model       states       rules fired   time (s)   result
=========== ============ ============= ========== ======
readside    1,612,665    10,352,427    22         pass
framebuf    1,509,696    4,931,634     7          pass
pipeline    3,956,944    21,706,819    131        pass
=========== ============ ============= ========== ======

Two longer runs of ``pipeline.m`` are not part of ``make model``:

======================================== ============ ======== =======================
variant                                  states       time (s) result
======================================== ============ ======== =======================
compositor stalls on a full FIFO         9,273,388    476      pass (4 threads)
two columns, without liveness            99,310,000   1587     no error (4 threads)
======================================== ============ ======== =======================

The two-column run was stopped by hand with about 11 million states still
queued, so it shows no error in the part it covered and proves nothing more.

Decisions the rules left open
-----------------------------

The models had to settle these points:

- READY is decoded, not stored. It is FILL with every burst returned, and a
  blank slot is assigned as FILL with every burst issued and returned. RC
  therefore writes only the counter, and no other unit has to write READY.
- The prefetch window after the line start of ``Y`` is the active lines
  among ``Y + 1`` to ``Y + 3``. Line 0 of a frame is thus first assigned at
  the line start three lines before it, not at the first blank line.
- Reads are issued in deadline order counted from the latest line start, and
  that includes FILL slots of line ``Y`` itself whose columns the compositor
  has not reached yet.
- A compositor that reaches its deadline on a FREE or DRAIN slot makes it
  LATE. The slot keeps its counters, and at the column's end it becomes FREE
  or DRAIN by them, as any LATE slot does.
- When the compositor and the drain check write one slot's state in one
  cycle, the compositor wins. A flush wins over both. Slot assignment never
  meets a compositor write on the same slot (the models assert it).
- The drain check compares the registered counters. A slot therefore shows
  FREE three cycles after RB takes its last beat, one cycle after that
  beat's line-cache write (see below).
- A flush makes every slot with nothing outstanding FREE, a FREE one
  included, and every other slot DRAIN. The compositor's reads in flight are
  dropped with the FIFO write side, and the tracker keeps going.
- After a flush, prefetch and the compositor restart at the line start of a
  blank line ``Y`` with ``Y + 3`` at most the raster's line count.
- R is chosen when the window's first line is assigned its slot, not when its
  first AR goes out, because assignment already decides between a blank slot
  and a slot that takes reads.
- When the last B response of a frame and the choice of R fall in one cycle,
  R takes the old L, and W becomes the buffer that is neither the new L nor
  the new R.
- The first AW of a frame waits for the registered count of outstanding B
  responses to reach zero, so it never meets the last B response of the
  previous frame in one cycle.

The models also rest on two facts about the rates, which they take as given.
The compositor needs less than a line time for a line, so it is never more
than one line behind the line starts. It also never ends a column of line
``Y`` before the line start of ``Y``, because the 120th read waits for it.

Counterexamples
---------------

Each case below failed a check, and the rule in the last column fixed it.
The fixed models pass.

.. list-table::
   :header-rows: 1
   :widths: 12 48 22 18

   * - model
     - trace
     - rule that fixed it
     - testbench case
   * - pipeline
     - After a restart slot 0 is FILL for line 0. In the next cycle a flush
       comes while IS issues burst 0 of that slot. The flush reads issued =
       returned = 0 and frees the slot, and the issue makes issued 1, so a
       FREE slot has a burst outstanding. Its beats would land in a free
       slot, or in the slot's next line. Found at 71 states.
     - IS issues nothing in a cycle with flush.
     - Video resets swept over the cycles around a read issue.
   * - readside
     - Slow returns leave column 0's slot of line 2 draining into the next
       frame. The compositor, one line behind, is still on line 0 when the
       line start of line 1 arrives. Then the slot's last burst returns, the
       slot frees, takes line 2 (now in the window), fills and becomes READY.
       The compositor takes it as line 0 and shows line 2 without counting
       an underrun. A two-column ``pipeline.m`` without the rule fails the
       same way.
     - A FREE slot of column ``c`` takes line ``L`` only once the compositor
       has left column ``c`` of line ``L - 4``.
     - A latency spike that leaves a slot draining while the compositor runs
       past the next line start, checking that no column shows another line.
   * - framebuf
     - Buffers start as W 0, L 1, R 2. A frame completes in buffer 0 (L 0,
       W 1). The next frame's last B response meets the reader's choice: R
       takes the old L (0), L becomes 1, and W, chosen against the old R (2),
       becomes 0, the buffer now shown. Found at 237 states.
     - W is chosen against the new R.
     - The last B response of a frame in the same cycle as the window's
       first-line assignment.
   * - readside
     - Without the wait of the 120th read, the compositor ends column 0 of
       line 0 before its line start. The freed slot is still in the window
       for line 0, takes it again, and line 2 later finds line 0 in its slot.
     - The 120th read of a column waits for the line start of its line.
     - None at the ports, because the output FIFO holds only 12 words.
   * - pipeline
     - A drain check that frees a slot in the cycle in which RC counts its
       last return lets the last beat's line-cache write, one cycle later,
       land in a FREE slot. Found at 2,332 states.
     - The drain check compares the registered counters.
     - ``late_burst`` run.

To see the checker fail on purpose, we let the compositor free its slot at a
column's end even with bursts outstanding. ``readside.m`` failed at 73
states, first on the invariant that ties a slot's outstanding bursts to its
tracker entries, and with that invariant removed on "R beat written into a
FREE slot". Removing the drain check altogether fails nothing (4,576,213
states), because the compositor's LATE path then frees a drained slot at the
cost of an underrun on the slot's next line. The drain check is there for
performance, not for correctness.

What the models leave out
-------------------------

- Writes and their scheduling, and the AXI4 write channels, except for the
  buffer roles in ``framebuf.m``.
- Core reset, other than as the start state, because it resets DRAM too.
- More than one video reset per run. After a reset the raster goes on from
  any line in ``readside.m`` and from the same line in ``pipeline.m``.
- In ``readside.m``: one window per column, whose blank choice changes only
  between output frames. The slots and the buffer roles are in separate
  models, so the link between a blank slot and ``INPUT_VALID`` is taken from
  the rules, not checked.
- In ``pipeline.m``: a second column (so the hold for the compositor is
  checked by ``readside.m``), blank slots, stalls of the compositor on a
  full FIFO, and the compositor's own request register. Its reads reach the
  SRAM two cycles after the decision, where the design takes three, so the
  READY margin is checked at its tightest. IS is one cycle here, where the
  design picks a candidate a cycle ahead and checks it again against the
  table.
- In ``framebuf.m``: more than one input, long frames, and reads in flight
  across the choice of R. A read is one step.
- Line starts more than one line ahead of the compositor, which the rates
  rule out.
