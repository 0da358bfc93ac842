Release 1.2: the top's reset and re-lock defects, and a new top layout
=====================================================================

Eight defects of the top's RTL were mended (``92d2ed0``) with a test for
each in the project's benches (``6222cec``, and two more parts of the
corners run in ``bd375d1``), so the top and its metal revision were laid
out again from synthesis. The partition's RTL did not change, and its
layout with it. The first layout failed one port skew at the top and four
checks of the revision; the second layout, below, passed sign-off at all
three configurations. The runs up to the second layout are on the working
tree of the commits named; make-signoff-9 is a clean checkout. Release
1.2 is not declared.

Tests before and after the mend
-------------------------------

Each new test was run on the RTL of ``d091ccc`` and on the mended RTL, in
Verilator with sign-off's bench options (the full-chip bench's ``corners``
run, one part at a time, and the unit benches of ``mvc_regs`` and
``mvc_ofifo``):

============================= ========================================================= ======
test                          on ``d091ccc``                                            mended
============================= ========================================================= ======
corners, core_reset_base      ``AW: address 0x00000000 outside DRAM_BASE 0x0b``         pass
corners, video_reset_copy     line 0 column 0 old background, new one from column 1     pass
corners, frame_lines_mid_line ``frame moved from buffer 1 to 0 at line 4 burst 5``,     pass
                              then a read of the buffer being written
corners, disabled_drain       line 8 column 0 in the border colour of a disabled window pass
corners, relock_cut           line 7 background, line underruns up by 3                 pass
corners, core_reset_count     ``UNDERRUNS`` bits 15:0 read 1 before the line's beat 48  pass
mvc_regs, APB reset           ``STATUS`` read 0x00000000 in the first cycle after it    pass
mvc_regs, torn count          ``UNDERRUNS`` read 0x00070007 during a core reset         pass
mvc_ofifo, reset line         underrun count 13, expected 12                            pass
============================= ========================================================= ======

All twelve runs of the base bench and all twelve of the revision's bench
(its late_line run followed by corners) passed on the mended RTL. The
corners run takes 176,800 core cycles, 8.7 s on its own.

The rtl report's 17 registers
-----------------------------

A trial top of the mended RTL (trial-top-1) gave the same rtl report as
every top since the spares: 17 registers differ, ``u_sched.blank[0]`` to
``[15]`` and ``u_comp.column_blank``. Sign-off's rtl check reads the RTL
with Yosys's read_slang, which flattens the unpacked one-bit array
``logic blank [16]`` into a vector whose bit 0 holds element 15. Synthesis
names the flop of element 0 ``blank[0]``. The check therefore paired each
flag with its mirror, and ``column_blank``, which reads
``blank[comp_index]``, differed with them. A four-element test module shows
it: after the same reading, bit 0 of the array's vector is the flop whose D
is element 3's. Declared ``logic [15:0] blank`` (``4336c59``), both name
element ``i`` ``blank[i]``. Synthesis gave the same netlist, so no stage
after it ran again, and ``--only rtl`` on the trial top then found nothing
under the pending rows:

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 78 s
           fail pending/registers: nothing fails under the pending row mvc_top:rtl:registers: remove the row

Both rows left ``signoff/pending``. Why 1.1.1's top passed with the same
declaration was not looked into.

Sign-off
--------

``make gds-top metal-eco`` at ``4336c59`` rebuilt the top and the
revision; the partition's stages were up to date. The flow's timing after
the top's closure stage, on its own extraction:

.. code-block:: text

   corner group            setup       tns   fail      hold       tns   fail
   slow   clk_core         0.011     0.000      0     0.197     0.000      0
   fast   clk_core         1.627     0.000      0     0.051     0.000      0

The partition (fixes-column-1, ``--record``, ``-j 7``) passed:

.. code-block:: text

   SIGNOFF PASS mvc_column: 31 passed; not applicable: rebuilt, levels, record

The top (fixes-top-1, the same options) passed ``rtl`` and every other
check but one item of ``clocks``:

.. code-block:: text

   FAIL  clocks       21 of 22 items passed, 935 s
           fail port_skew/shift/slow_1p08V_125C/clk_video: 1.2722 ns (at most 1.2),
           u_regs.u_video_copy.renew$_DFFE_PN1P_/CLK at 5.396, mean 4.124; 1 of 134 port registers over

``renew`` is the flop that asks for the video copy when the video domain
leaves reset. It sits in the APB registers' region at the west end of the
band, far from the video clock's other port registers, and the new layout
reaches its clock pin 1.27 ns after their mean in shift mode. The top's
closure does not move or re-balance it; no fix was tried in this round.

The revision needed two changes to follow a new synthesis of the base.
It had tapped four register decodes by their synthesized names, which
changed; ``flow/lib/base_nets.py`` now finds them by truth table
(``db6f75b``). And the base now synchronizes the core reset into the APB
domain itself, so the revision uses that net instead of building a second
synchronizer from spares (``43f401c``, whose stage rebuilt the revision on the same base); it uses 107 spare cells. Its
first sign-off run (fixes-eco-1) was stopped, because the revision's DEF
was rewritten under it by the trials below. In the layout that landed, the
router's antenna cure at the end of detailed routing puts one diode where
a filler stood, on the clock leaf ``clknet_leaf_3_clk_apb`` that a spare
flip-flop was moved onto, and ``frozen`` fails on it:

.. code-block:: text

   FAIL  frozen       3 of 4 items passed, 340 s
           fail base_layers: 4 changes: FILLER_38_944 (sg13g2_fill_8 gone from 457.92 147.42 R0),
           ANTENNA_41 (sg13g2_antennanp new at 457.92 147.42 R0), FILLER_ANT_1 (sg13g2_decap_4 new ...),
           FILLER_ANT_2 (sg13g2_fill_1 new ...)

Two trials, neither kept: detailed routing with metal bridges alone added
no cell but left the net at a cumulative ratio of 269.66 on TopMetal1,
against 200; the revision's wires held to Metal2 to Metal5 left one
violation too, and clk_core setup at -0.159 ns at the slow corner.

The second sign-off run of the revision (fixes-eco-2, on the restored
layout) failed ``frozen`` as above, ``electrical`` (fanout 9 against 8 at
``u_regs._2065_/Y`` and ``u_regs._2068_/Y``, the decodes that it taps) and
``slack`` (hold -0.026 ns from ``apb_pwdata[7]`` to
``spare_39_flop1/SCD`` at the fast corner, 2 endpoints) and ``clocks``
(18 of 22: the base's port skew of ``renew``, ``spare_27_flop0/CLK`` 0.612
ns off the mean against 0.6 in func, and three spare clock pins over the
150 ps slew limit at the typical corner, worst 178.52 ps at
``spare_39_flop1/CLK``):

.. code-block:: text

   SIGNOFF FAIL mvc_top_metal_eco (not signed off): 28 passed; failed: frozen, slack, clocks,
   electrical; not applicable: rebuilt, record

Its figures: setup +0.055 ns, hold -0.026 ns, whole-design power
95.98 mW.

The top's figures (fixes-top-1): 25,368 cells at synthesis, cell area
840,410 um2, setup +0.056 ns, hold +0.042 ns, whole-design power 95.85 mW,
bench runs 51 s in all, DRC 4,481 s of the run.

The second layout
-----------------

The video clock's tree in the first layout was rooted at the west end of
the band, beside the APB registers, although its pin and all but a few of
its registers lie at the east end. The reset synchronizers of the top belong
to no unit, and the floorplan gave each the unit that shared most nets with
it. The synchronizers of one reset share its net, so each one's choice
carried the next, and all seven went to the APB registers. The tree builder
then rooted the video tree beside ``u_reset_sync_video``, 3.5 mm from the
pin. A probe on the routed top read the video clock's port registers at a
mean of 4.14 ns with the video copy's group at 5.42 ns, its trunk hanging on
a tree net at the west end across a 3.1 mm wire, since the far-clock step
had moved it by arrival alone:

.. code-block:: text

   HOP far_clock_net_0_0 loads 2 driver far_clock_0_0 sg13g2_buf_16 at 3273.6 207.9
   HOP clknet_18_0_0_clk_video loads 4 driver clkbuf_18_0_0_clk_video sg13g2_buf_4 at 167.04 185.22
   HOP clknet_0_clk_video loads 2 driver clkbuf_0_clk_video sg13g2_buf_16 at 360.0 196.56

Two changes (``0bdaeef``). Each reset synchronizer now joins a unit of its
own clock (``glue_units``): the APB registers for the APB clock's, the
timing generator for the video clock's, the scheduler for the core clock's.
A first try that placed only the video clock's two synchronizers moved the
other five to the timing generator in turn, and the APB clock's tree grew to
3.5 ns. And the far-clock step now moves its trunk only to a tree net within
one trunk spacing (700 um) of the trunk's first buffer. The video clock's
mean arrival fell from 4.14 to 1.12 ns, and every port register of each
clock lies within 0.3 ns of its mean in both modes.

The revision then failed on the new base before routing: every leaf of the
APB reset tree had its 8 loads. Its APB spare flops also hung on leaves up
to 605 um away, one of them a leaf of clock gates 0.6 ns early, which
gave a hold miss of -0.074 ns between two spare flops in the flow. The
router cured one antenna on the 880 um wire of the AXI error clear with a
diode, which ``frozen`` would count. ``3591224`` gives the APB spare flops
six spare buffers beside them as local clock drivers, each fed from the
nearest tree net one level above the leaves (``branch:``), takes no leaf of
clock gates, lets a reset come from any net of its tree, and ends the AXI
error clear's long wire at a spare driver beside its gate. The revision now
uses 114 spare cells, the router adds no diode, and the flow's timing of the
revision holds at both corners.

Sign-off of the second layout, on the working tree of ``3591224``:

- fixes-column-2 (``-j 6``, no ``--record``, the partition's layout
  unchanged): **SIGNOFF PASS** ``mvc_column``, as fixes-column-1.
- trial-top-2 (``--only`` the layout and timing checks): eight checks
  passed, ``clocks`` among them.
- fixes-top-2 (``--record``): **SIGNOFF PASS** ``mvc_top``, 32 passed.
- fixes-eco-3 (``--record``): **SIGNOFF PASS** ``mvc_top_metal_eco``,
  32 passed.

.. code-block:: text

   PASS port_skew/shift/slow_1p08V_125C/clk_video: 0.15493 ns (at most 1.2),
        u_regs.u_video_copy.renew$_DFFE_PN1P_/CLK at 1.272, mean 1.117
   PASS base_layers: 0 changes                                     (revision)
   PASS port_skew/func/slow_1p08V_125C/clk_apb: 0.15189 ns (at most 0.6),
        spare_15_flop0/CLK at 1.145, mean 0.9932                   (revision)
   PASS slew/func/typ_1p20V_25C: 67.517 ps (at most 150), spare_14_flop1/CLK (revision)

=========================== ==================== ==================== ====================
figure                      first layout         second layout        revision, second
                            (fixes-top-1)        (fixes-top-2)        (fixes-eco-3)
=========================== ==================== ==================== ====================
setup (ns)                  +0.056               +0.164               +0.157
hold (ns)                   +0.042               +0.025               +0.024
power, whole design (mW)    95.85                95.33                95.46
cell area (um2)             840,412              828,281              828,281
wire length (m)             5.31                 5.17                 5.22
video clock's mean (ns)     4.12                 1.12                 1.12
IR drop, VDD (%)            not read             0.675                0.676
=========================== ==================== ==================== ====================

Hold at the fast corner is worst on the input ``vin1_tvalid`` into
``u_column0``, which the flow's closure read at -0.006 ns and sign-off at
+0.025. The worst reset slew, at ``u_timing.background[0]``, is 2.404 ns
against 2.507 at the slow corner.

Clean checkout
--------------

make-signoff-9 ran ``make signoff SIGNOFF_JOBS=8`` on a clean clone of
``cde4227`` with an empty build folder and the specification's lock beside
it. It rebuilt all three layouts byte for byte as those of fixes-top-2 and
fixes-eco-3 (the DEF files' hashes are equal), and gave:

.. code-block:: text

   SIGNOFF PASS mvc_column: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS mvc_top: 33 passed; not applicable: rebuilt
   SIGNOFF PASS mvc_top_metal_eco: 33 passed; not applicable: rebuilt

The project's own checks in the same run (``own-checks`` and
``test-own-checks``) passed: the gate-level scan shift through every chain
and the four-state runs, flat timing in func and shift at both corners,
utilization, current density at both levels, the revision's scan check,
the layer comparison (13 mask layers changed, the base layers unchanged),
the change list (143 instances with 408 pins rewired, 313 nets changed,
124,120 components) and the spare cost (13,963.6 um2 at the top, 0.19%),
and each failed on its bad inputs. ``make signoff`` exited 0. ``make -j4
handoff`` on the same build then passed (handoff-2): every one of the 18
timing sessions on the hand-off views agreed with sign-off, the worst
difference 4.3 ps of setup on the revision in func at the typical corner.

The bench's survivors
---------------------

The top's mutant draw left six
survivors: 8 (``u_comp.tag_first``'s word term), 24, 91 (``comp_write``
of slot 12), 95, 107 (``drained`` of slot 15) and 110 (the compositor's
restart within the last three blank lines, whose reason in the
verification document no longer held once the core copy is taken at once
after a core reset). The bench gained a check for each of 8, 91, 107 and
110 (``ddd3e28``, ``ec4aece``): a second re-lock that cuts line 0 inside
column 0, an AR stall across a column's deadline, a third held burst in
late_burst, and a corners part whose core resets end in each of the last
three blank lines. Each new check passed on the RTL and failed with its
mutation made by hand in a copy of the RTL. ``--only bench,coverage,mutants``
then gave:

======================= ======== ======== =======================
run                     all      control  survivors
======================= ======== ======== =======================
make-signoff-9, cde4227 28 of 30 16 of 20 8, 24, 91, 95, 107, 110
tb-mut-1, a1cf955       29 of 30 18 of 20 24, 95, 110
tb-mut-2, e027a9e       29 of 30 19 of 20 24, 95
tb-mut-eco-2, e027a9e   29 of 30 19 of 20 24, 95 (the revision)
======================= ======== ======== =======================

24 (a long counter) and 95 (the packer's full-queue term) are explained in
the verification document. The corners run grew from 213,926 to 294,269
core cycles, and the bench's simulation time in sign-off
(``rtl_simulation_s``) from 32.3 s (make-signoff-9) to 42.3 s (tb-mut-2,
with other runs on the machine), over the 40 s guideline. These bench
changes came after make-signoff-9, so its bench, coverage and mutant
figures are those of ``cde4227``'s bench.

CI
--

A clean clone of ``cde4227`` (the second layout with the two new parts
of the corners run) with an empty HOME passed ``.ci/run`` in 14 minutes
(ci-fixes-3), and one of ``e027a9e`` (with the bench's later checks) in
11 minutes (ci-fixes-4). A clean clone of ``53fc346`` passed it before (run
ci-fixes-2) in 16 minutes, as had one of ``4336c59`` (ci-fixes-1) in 22 minutes, with the revision's bench (17 items, 197 s) and
its early check. The top's mutants took 938 s of ci-fixes-1 and 721 s of ci-fixes-3.
