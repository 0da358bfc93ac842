Top clock tree and routing
==========================

These runs take ``mvc_top`` from placement through its clock trees, routing
and GDS on the abstract of the routed partition, and then through
sign-off's layout checks. The flow's figures are at the slow and fast
corners on the flow's extraction rules; sign-off reads the partitions by
their timing views, not flat.

Clock trees
-----------

The partitions' clock pins are sinks whose views carry 1.26 to 2.39 ns of
internal latency at the slow corner, and the tree builder balances the top's
flops against the latest of it. In top-r7 the core clock reaches the
partition pins from 1.71 ns on and the top's 6,223 flops at 4.39 to 4.61 ns
(34 levels, 1,310 buffers). The video tree is about 4 ns long, because the
seven flops of the video copy's handshake in ``u_regs`` sit at the west
end, 3.8 mm from ``clk_video``. Every clock's registers lie within 0.25 ns
of its mean at both corners by the flow's extraction.

Antenna diodes at the partitions
--------------------------------

top-r1 put the 2,068 diodes at the partitions' pins and left them to
legalization. The unit regions fence every other cell out, so the diodes
were pushed out of the band and moved the cells around them:

.. code-block:: text

   total displacement     776895.1 u
   max displacement         2315.2 u
   FLOW: 2068 antenna diodes at the partitions' pins
   [INFO GRT-9011] Tightest area (2908.8, 403.2) (2937.6, 432.0) um: 1352% of what
   detailed routing can fill; 3.3% of the die is above 100%.

Global routing then read -2.301 ns of setup, and the run was stopped. Each
diode now joins the region it stands in, one row outside the partition
across from its pin, and legalization moves nothing further than 21 um.
top-r2 routed with no violation in 1.5 minutes.

Sign-off findings
-----------------

top-r3 added the port buffers and the shift hold repair of the partition's
runs, and sign-off's layout checks on it failed on these points:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 14 pins over; worst load_slew7512/X
        322.8 fF (at most 300), max_length5709/X 319.3 fF (at most 300)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[5]
   fail recovery/func/slow_1p08V_125C: -0.41543 ns (at least 0),
        u_reset_sync_core.stage2$_DFF_PN0_/Q to u_sched.captured_line[2]$_DFFE_PN0P_/RESET_B
   fail recovery/shift/slow_1p08V_125C: -14.432 ns (at least 0), rst_video_n to
        u_sched.captured_line[2]$_DFFE_PN0P_/RESET_B; 1995 of 6670 endpoints miss
   fail setup/shift/slow_1p08V_125C: -8.2861 ns (at least 0), rst_video_n to
        u_flush_sync.stage1$_DFF_PP0_/D

The load limit was met by the flow's rules and missed by sign-off's larger
wire capacitance, so repair now keeps 15% of each load limit in hand. The
buffer on ``scan_in[5]`` had been taken out again by setup repair, which
sees no use for it while the functional constraints hold the port at 0;
the buffers of such ports are now kept.

The functional recovery miss ran from the core reset's synchronizer through
a leaf of its tree into the gate that makes the read side's reset from the
core reset and the flush, and then through the second tree behind that gate,
8.6 ns in all. Repair had also traded some tree buffers down to drive 1 and
2 once the trees were released at routing. The trees now hang such gates,
and the partitions' reset pins, on their root buffer, and stay kept from
repair except while diodes and antenna repairs go on. In top-r4 the
asynchronous group meets by 4.33 ns in the flow, against 0.011 ns in
top-r3.

Sign-off on top-r4 still missed setup by 0.046 ns at the slow corner (two
endpoints in the scheduler, where the flow read +0.033 ns), and the hold of
``scan_in[5]`` into the video copy's handshake by 0.165 ns in shift. The
video tree ran 3.8 mm west for the seven flops of that handshake, which sit
in the APB registers, and sign-off's slower wires put them 0.45 ns behind
the video clock's mean. top-r5 keeps 0.1 ns of setup in hand in the routing
stage's repairs and moves the video copy's handshake into the timing
generator's region at the east end. Its APB side moved with it, so the APB
tree then crossed the die for a few flops instead (latency 2.5 to 3.0 ns).
top-r5 met every functional timing check at sign-off, with one repeater over
its load limit:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap13497/X
        329.1 fF (at most 300)

The flow's extraction read 160 fF on that net, a drive-1 buffer on a
winding 330 um band net, so a larger load margin (25% in the top) did not
move it. top-r6 leaves drive-1 buffers out of the top's repairs, which
cured it, but the moved handshake's APB flops now broke the port skew of
``clk_apb``:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk_apb: 0.75535 ns (at most 0.6),
        u_regs.u_video_copy.pending$_DFFE_PN0P_/CLK at 3.273, mean 2.518;
        2 of 548 port registers over

top-r7 returns the handshake to the APB registers and mends the scan input's
hold where it starts. In the shift session each scan input's path into its
first flop is padded until the flow reads 0.5 ns of hold at the top, which
leaves sign-off's later trunk enough.

The shift misses are in the constraints, not the layout. In scan shift the
reset synchronizers are bypassed, so ``rst_video_n`` and ``rst_core_n``
reach the other domain's flops directly, and ``rst_video_n`` also reaches
the flush synchronizer's data input. Each port is timed on its own clock
with a 10 ns input delay, and the crossing bound between the clocks
(8.0 ns) then applies to it, which no layout can meet:

.. code-block:: text

   fail recovery/shift/slow_1p08V_125C: -9.6379 ns (at least 0), rst_core_n to
        u_ofifo.sent_index[2]$_DFF_PN0_/RESET_B; 1995 of 6700 endpoints miss
   fail setup/shift/slow_1p08V_125C: -7.7531 ns (at least 0), rst_video_n to
        u_flush_sync.stage1$_DFF_PP0_/D; 1 of 15377 endpoints miss

================= ======== ======== ======== ======== ======== ======== ========
figure            top-r1   top-r2   top-r3   top-r4   top-r5   top-r6   top-r7
================= ======== ======== ======== ======== ======== ======== ========
stage reached     global   GDS      GDS      GDS      GDS      GDS      GDS
                  route,
                  stopped
setup, slow (ns)  -2.301   +0.064   +0.286   +0.033   +0.276   +0.128   +0.302
recovery, slow    not run  +0.069   +0.011   +4.332   +4.451   +5.055   +4.328
(ns)
hold, fast (ns)   -0.393   +0.089   +0.086   +0.072   +0.098   +0.066   +0.085
router            not run  0        0        0        0        0        0
violations
antenna           not run  0        0        0        0        0        0
violations
sign-off setup,   not run  not run  met      -0.046   met      met      +0.334
func (ns)
sign-off          not run  not run  -0.415   met      met      met      +4.159
recovery, func
(ns)
sign-off          not run  not run  3 faults pass     1 pin    pass     pass
electrical
sign-off layout   not run  not run  2 of 6,  5 of 6   2 of 6,  4 of 6   5 of 6
checks passed                       2 not             2 not
                                    finished          counted
================= ======== ======== ======== ======== ======== ======== ========

top-r7 reads at sign-off:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        42 of 48 items passed
           fail recovery/shift/slow_1p08V_125C: -11.263 ns (at least 0), rst_video_n to
                u_sched.captured_line[7]$_DFFE_PN0P_/RESET_B; 1995 of 6700 endpoints miss
           fail setup/shift/slow_1p08V_125C: -9.0633 ns (at least 0), rst_video_n to
                u_flush_sync.stage1$_DFF_PP0_/D; 1 of 15377 endpoints miss
           (the same two at the typical and fast corners)
   PASS  routing      5 of 5 items passed
   PASS  clocks       22 of 22 items passed

In functional mode it meets setup by 0.334 ns (``m_axi_wready`` into the W
FIFO's count), recovery by 4.159 ns and hold by 0.080 ns at the fast corner,
and its port registers lie within 0.255 ns of their clocks' means.

top-r1's figures are on global-route parasitics before repair. The others
are on extracted wires after the final stage. top-r3's sign-off run was
stopped before its clocks and routing checks ended, and top-r5's last two
checks ran while the next runs rewrote its files, so they are not counted. The top's global route ends
with 2,600 to 5,600 tracks over the adjusted capacities (0.2% of the die over
its real capacity, at most 109%), and detailed routing closes each run
without a violation in under two minutes.

Not checked
-----------

Flat timing across the hierarchy was not run, so the paths into and out of
the partitions rest on the partition's views. The partition's views come
from the routed partition, each corner in a session of its own, from the
constraints without their drivers. Power, IR drop, DRC and LVS of the GDS
wait for the whole sign-off run, as does the strict antenna deck on the
top's GDS.
