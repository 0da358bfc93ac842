Release 1.2: line-start messages that carry the raster size, and a third top layout
===================================================================================

After a reset of one domain with an ``UPDATE`` pending, the copy of the
domain that left reset already held the new values while the other kept
the old ones until its own start of vertical blanking. The core judged the
video's line-start messages by its own copy, and two defects of the top
followed. A core reset under an ``UPDATE`` that lowers ``FRAME_LINES``
restarted prefetch at an active line of the old raster, read line 0 ten
lines ahead and lost it. A video reset under an ``UPDATE`` that raises
``FRAME_LINES`` let the first frame run with the old window rows and landed
the core copy at an active line. In ``668e7d7`` the timing generator holds
its copy's ``FRAME_LINES`` and total line count beside the line number, and
the core judges every message by them. The top and its metal revision were
laid out again from synthesis, on the working trees of the commits named
below; the partition's layout did not change. Release 1.2 is not declared.

Tests before and after the mend
-------------------------------

The corners run gained two parts (``72565b4``). Each was run with seeds 1
to 4 on the RTL of ``8ad3859`` and on the mended RTL:

============================= ============================================================ ======
part                          on ``8ad3859``                                               mended
============================= ============================================================ ======
core_reset_pending_update     ``output underrun: line 0 background from beat 0``, then      pass
                              ``input 0 line 0 read 11.00 lines before its output line,
                              more than three`` (lines 1 to 3 likewise)
video_reset_pending_update    ``UPDATE still 1 at 1.5 us into line 0 of the first frame``,  pass
                              then ``line 4 column 0 word 0 (input 0 line 4, frame 2) is
                              8010..., expected 64d03ad0...``
============================= ============================================================ ======

The part core_reset_late_blank assumed that the line in progress, which
the core may take as it leaves reset, meets the reset value of
``FRAME_LINES``. The mend judges it by the size sent with it, so the part
now works out from the ports whether the core takes that line (``afcc4b1``)
and expects the restart that the specification gives for the first line it
judges. It passes on both RTLs (seeds 1 to 7). On 20-line frames the core
never takes line 17 as the line in progress, so the one release on which
the two RTLs differ is not reached. All twelve runs of the base bench and
of the revision's bench pass on the mended RTL; the corners run takes
366,456 core cycles.

Review of the mend
------------------

A stress bench beside the project's (13 runs, about 200 resets of one or
both domains at random phases, with ``UPDATE`` before, inside or after
them, re-locks and APB resets) compared the scheduler's and compositor's
state with the video's own line count. It found no restart at an active
line or within three lines of line 0, no read more than four lines ahead
and no lost line. It did show two cases that the specification's new
sentences left out, and ``31794a7`` states them: an ``UPDATE`` set within
about 40 ns of the video's start of blanking reaches the core copy a frame
before the video copy (from 12 ns before to 28 ns after, in 4 ns steps),
and an APB reset between a core reset's own copy and the video's start of
blanking leaves the video copy on its old values until the next
``UPDATE``. In both the read side keeps to the raster; only the composed
frame's window table, ``BACKGROUND`` and ``DRAM_BASE`` run ahead of it.

The layout
----------

The top was laid out from synthesis with the flow unchanged, on the
working tree of ``5b5875b``. Its closure
stage ended at -0.017 ns on ``clk_core`` (one endpoint,
``u_sched.blank[10]``, on the slot assignment path from
``u_sched.window_line``), and sign-off's timing on its own extraction read
+0.070 ns with hold at +0.027 ns (size-trial-top-1). The revision's script then stopped twice on the new base, and
one trial of sign-off failed on a third point:

- Synthesis now takes ``u_axi.axi_error``'s state in a gate one level ahead
  of its D, and the script looked for it on D's own gate (``the next-state
  gate of u_axi.axi_error$_DFFE_PN0P_ takes its state 0 times``). It now
  searches the next-state cone four gates deep and still demands one tap.
- The nearest register leaves with room for the core-domain spare flops
  of the clear handshake lay 800 and 1,200 um away on different branches,
  and the synchronizer's two stages missed hold by 0.226 ns at the fast
  corner in the flow. The three flops now share a spare buffer as local
  clock driver, as the APB spare flops do (+0.032 ns in the flow).
- size-trial-eco-1 (``--only slack,electrical``): ``fanout ... worst
  u_regs._2076_/Y 9 (at most 8), u_regs._2078_/Y 9 (at most 8)``. The base's
  decodes of ``INPUT_ERRORS`` and ``STATUS`` already drove 8 and 7 loads.
  The revision now takes the first inverted, through a spare inverter, and
  the second through a spare buffer (``4317f12``); size-trial-eco-2 passed
  slack, electrical and frozen.

The revision uses 117 spare cells, against 114 on the previous layout. Its
mapping onto the previous layout runs at ``8ad3859``.

Sign-off
--------

size-top-1 ran the top's whole sign-off with ``--record`` on the working
tree of ``a5df4ae``. Every check passed but ``levels``, which takes a
partition's run only on the RTL of the level that reads it, and the
partition's run predated the change of ``rtl/mvc_sched.sv``,
``rtl/mvc_timing.sv`` and ``rtl/mvc_top.sv``:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail mvc_column: build/signoff/mvc_column/report.json says PASS, but changed since:
           rtl/mvc_sched.sv, rtl/mvc_timing.sv, rtl/mvc_top.sv
   SIGNOFF FAIL mvc_top (not signed off): 31 passed; failed: levels; not applicable: rebuilt, record

size-column-1 then signed off the unchanged partition on the new RTL
(``SIGNOFF PASS mvc_column: 32 passed``), and size-eco-1, the revision's
whole sign-off with ``--record`` on the working tree of ``4317f12``, read
that run in its ``levels`` check:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS mvc_top_metal_eco: 32 passed; not applicable: rebuilt, record

======================== ================ ================ ================ ================
figure                   fixes-top-2      size-top-1       fixes-eco-3      size-eco-1
======================== ================ ================ ================ ================
setup, slow (ns)         +0.164           +0.070           +0.157           +0.068
hold, fast (ns)          +0.025           +0.027           +0.024           +0.027
cell area (um2)          828,281          830,070          base's           base's
power, whole design (mW) 95.33            95.09            95.46            95.22
IR drop, VDD             0.675%           0.682%           0.676%           0.684%
mutants, all / control   29/30, 19/20     29/30, 19/20     29/30, 19/20     29/30, 19/20
bench simulation (s)     42.3 (tb-mut-2)  38.3             not kept         33.0
======================== ================ ================ ================ ================

The worst setup path of both new runs is ``m_axi_awready`` into
``u_axi.u_aw_out_gate``, and the worst hold path an input of the stream
ports into a partition (``vin10_tdata[12]`` into ``u_column2`` at the top,
``vin4_tdata[1]`` into ``u_column1`` in the revision). The worst reset
slew at the top fell from 2.404 to 1.684 ns against 2.507. The survivors
are 25 at the top and 26 in the revision (``u_regs.video_underruns[13]``,
the long counter, 24 in the previous draw) and 95 (the packer's
full-queue term).

Clean checkout
--------------

make-signoff-10 ran ``make signoff SIGNOFF_JOBS=8`` on a clean clone of
``5da9f7d`` with an empty build folder and the specification's lock beside
it, in 7,046 s. It rebuilt the three layouts byte for byte as those of
size-top-1 and size-eco-1 (the DEF and GDS files' hashes are equal), and
gave:

.. code-block:: text

   SIGNOFF PASS mvc_column: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS mvc_top: 33 passed; not applicable: rebuilt
   SIGNOFF PASS mvc_top_metal_eco: 33 passed; not applicable: rebuilt

Its figures equal size-top-1's and size-eco-1's but for the bench's
simulation time, which read 46.3 s at the top and 35.9 s in the revision.
The project's own checks in the same run passed: the gate-level scan shift
through every chain and the four-state runs at both levels and on the
revision, flat timing in func and shift at both corners, utilization,
current density, the layer comparison (13 mask layers changed, the base
layers unchanged), the change list (146 instances with 414 pins rewired,
370 nets changed, 124,539 components, each keeping its master and place)
and the spare cost. Each failed on its bad inputs, and ``make signoff``
exited 0. ``make -j4 handoff`` on the same build then passed (handoff-3):
every one of the 18 timing sessions on the hand-off views agreed with
sign-off, the worst difference 3.6 ps of setup on the revision in func at
the slow corner, and the check failed on its three bad constraint files.

CI
--

Clean clones with an empty HOME passed ``.ci/run``: ``a5df4ae`` in 623 s
(ci-size-1) and ``8f7d58d`` in 669 s (ci-size-2).
