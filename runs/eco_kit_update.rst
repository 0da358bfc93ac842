Kit-update ECO
==============

After freeze the kit was updated: the delay cells and every AOI and OAI
cell with more than three inputs are banned, and wire capacitance rises by
10% on Metal1 to Metal5 and by 6% on TopMetal1 and TopMetal2. ``make
kit-update`` writes the updated kit (see the kit update document), and each
level's ECO runs on a copy of its frozen database: the partition's layout of
column-r6 and the top's closure layout of top-r11.

Banned cells in the frozen layouts
----------------------------------

The kit's Liberty gives five banned cells. Counted in the frozen DEF files
(``flow/lib/eco.tcl``'s plan stage, ``plan_banned.txt``):

======================== =========== ===========
cell                     mvc_column  mvc_top
======================== =========== ===========
``sg13g2_a22oi_1``       2,436       4,416
``sg13g2_a221oi_1``      43          293
``sg13g2_dlygate4sd1_1`` 102         239
``sg13g2_dlygate4sd2_1`` 101         196
``sg13g2_dlygate4sd3_1`` 67          344
all banned               2,749       5,488
share of the level's     17.6% of    14.6% of
standard cells           15,597      37,505
======================== =========== ===========

The banned cells alone are more than 5% of each level's standard cells, so
they can't simply be removed and placed again. Each is replaced at its own
place under its own name, and so counts as a kept cell that was resized: a
delay cell becomes a buffer (``sg13g2_buf_1`` in the partition,
``sg13g2_buf_2`` at the top, whose repairs leave drive 1 out), and an
``a22oi`` or ``a221oi`` becomes an ``a21oi`` or a ``nor2`` at the same
origin, which fits in its outline. The inputs that arrive last, by the
plan's timing, stay on that cell, and the others meet in new gates beside
it: an ``and2`` or ``a21o``, or three ``nand2`` where the single input of an
``a221oi`` is the latest (the carry chains of the scheduler's counters).
Only the new gates and the buffers of repair are placed anew.

Before: the frozen layouts on the updated kit
---------------------------------------------

Timed by ``signoff run --only timing`` with the updated parasitics and the
kit's Liberty, which still holds the banned cells (runs column-eco-before
and top-eco-before, ``-D layout=... -D cells=...`` as the ECO
configurations say; the top with the frozen partition's views).

================================= ============ ============ ============ ============
figure                            mvc_column   mvc_column   mvc_top      mvc_top
                                  frozen kit   updated      frozen kit   updated
                                  so-column-3  before       so-top-4     before
================================= ============ ============ ============ ============
setup, func slow                  +0.967 ns    +0.500 ns    +0.151 ns    -0.002 ns
setup endpoints failing           0            0            0            1
hold, fast                        +0.079 ns    +0.079 ns    +0.034 ns    +0.030 ns
setup, shift slow                 +20.66 ns    +20.58 ns    +2.73 ns     +2.86 ns
slew and capacitance misses       none         1 pin        none         none
================================= ============ ============ ============ ============

The partition's one miss is ``u_packer1.g_entry[3].stored_word[9]``, whose
output drives 324 fF against the 300 fF limit. The top's one setup miss is
the scheduler's ``u_sched.window_active[3]`` to ``u_sched.buffer_write[7][1]``,
the same family of paths that decided the top's rounds below. The added
load cost most on the partition's SRAM write data (the worst path runs from
the write buffer's slot register into ``A_DIN`` of the low SRAM) and on the
top's scheduler, as the requirements warned. Hold moves little, because the
delay cells are still there.

ECO rounds
----------

Each round is a make stage that saves its database. Round 1 replaces the
banned cells, repairs limits, hold and setup, legalizes with every cell it
left alone locked, and routes. Round 2 (and round 3 at the top) repairs on
round 1's extraction and routes only the nets it changed. The final stage
places fill and extracts. The first tries failed in ways that decided the
method:

- Patching the changed nets around the frozen wires did not converge. The
  first round changes the pins of more than half the nets (11,072 of
  20,000 in the partition), and detailed routing stopped with 2,821
  violations, most of them TopMetal1 spacing and Metal5 shorts. The first
  round now routes every signal net afresh on the same placement, and the
  router ends clean.
- A cell swapped in place has its pins elsewhere, so the nets that meet it
  count as changed even when their pin names stay the same. Without that,
  the router kept wires that ended on the old pins (257 extraction faults).
- Rerouting the clock nets too cost the partition 0.45 ns of setup. They
  keep their frozen wires.
- With the frozen parasitics on the old nets and none on the new ones, hold
  repair at the top strung up to 15 buffers where one delay cell had served
  (``m_axi_rdata[2]``, 4,414 hold buffers in all), and setup then missed by
  1.89 ns. The first round now estimates every net from the placement on the
  updated kit's wire figures: 1,204 hold buffers.
- On those estimates, setup repair at the top took out 4,656 repeaters of
  the band's long nets, and ``u_regs.hold_frame_lines[9]`` then drove
  0.68 pF (-2.9 ns on an APB crossing bound). The top's first round keeps
  its buffers and moves no cells.
- Sending the single input of an ``a221oi`` through the new ``a21o``
  doubled the scheduler's carry chains and missed by 0.62 ns; those cells
  now become a ``nor2`` of it.

Rounds
------

Slack in the flow's own view (extraction with the updated rules, scaled by
1.12 at the slow corner), after each round of the final runs:

========== ================= ================= =========================================
round      mvc_column        mvc_top           what decided it
========== ================= ================= =========================================
1          setup +0.556 ns,  setup -0.180 ns,  rewrites, limits, hold (76 and 527 hold
           hold +0.045 ns    47 endpoints,     buffers), setup on placement estimates,
                             hold +0.017 ns    signal nets routed afresh; at the top
                                               two partition clock buffers taken out
2          setup +0.626 ns,  setup -0.145 ns,  partition: repair on extraction (633
           hold +0.109 ns    35 endpoints      hold buffers); top: 12 of 27 rewritten
                                               AOIs on failing paths traded inputs
3                            setup +0.065 ns   the router's repair loop, aiming at 0.3 ns
4                            setup +0.072 ns   5 scheduler registers take their clock one
                                               buffer later
5                            setup +0.077 ns,  the router's repair loop again
                             hold +0.061 ns
========== ================= ================= =========================================

Sign-off read the top 0.04 ns worse than the flow on the scheduler's paths:
-0.075 ns after the third round of an earlier run with the flow at
-0.034 ns, and -0.029 ns after a fourth round that only took registers
under 0 ns, which is why the fourth round's margin is 0.08 ns.

The first complete top ECO (so-top-eco-1, flow of ``a1a538b``) passed
sign-off's checks up to DRC, but the flat check found ``u_column1``'s
registers 0.342 ns after the top's mean (limit 0.3). The ECO partition's
clock insertion is 0.08 ns longer than the frozen one's (2.721 against
2.645 ns in the slow view), and the closure stage had put a buffer ahead of
``u_column1``'s and ``u_column3``'s clock pins. The top's ECO now takes such
a buffer out where the view shows the partition late, and the flat check
reads -0.062 to +0.067 ns (run top-eco2-timing, flow of ``65b773a``).

Changes by level (``checks/eco_changes.py``, fill and decap left out):

================================ ============ ============
figure                           mvc_column   mvc_top
================================ ============ ============
frozen standard cells            15,597       37,505
kept at their frozen place       15,259       36,069
                                 (97.83%)     (96.17%)
added                            3,424        6,391
removed                          90           2
resized (in place or moved)      3,195        6,242
moved                            248          1,434
banned cells left                0            0
macros, pins, die                unchanged    unchanged
================================ ============ ============

Most resized cells are the rewritten ones, which keep their name and place.
The partition's removed cells are repair buffers that the second round took
out, and the top's the two partition clock buffers. The lists are in
``doc/eco/`` (``make eco-lists``).

Results
-------

See the ECO sign-off runs in the table of whole runs, and the lists of
changed instances in ``doc/eco/``.
