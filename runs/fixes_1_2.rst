Release 1.2: the top's reset and re-lock defects, and a new top layout
=====================================================================

Eight defects of the top's RTL were mended (``92d2ed0``) with a test for
each in the project's benches (``6222cec``), so the top and its metal
revision were laid out again from synthesis. The partition's RTL did not
change, and its layout with it. All runs below are on the working tree of
the commits named, on one build folder that held the layouts of
``d091ccc`` when the session started. None is a clean-checkout run, and
release 1.2 is not declared.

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

CI
--

A clean clone of ``53fc346`` with an empty HOME passed ``.ci/run`` (run
ci-fixes-2) in 16 minutes, as had one of ``4336c59`` (ci-fixes-1) in 22 minutes, with the revision's bench (17 items, 197 s) and
its early check. The top's mutants took 938 s of it.
