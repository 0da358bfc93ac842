Top channels and port registers
===============================

Two faults of the top were left at RTL freeze. The channels between the
partitions were 30.24 um wide, against the plan's limit of 30 um, and the
top's port registers were up to 0.325 ns from their clock's mean arrival
(so-top-3), against the specification's 300 ps.

Channels (top-r9)
-----------------

``partition_channel`` is now 29.76 um, 62 sites, the widest on the
placement grid within 30 um. The repeater areas, the soft blockages over
the channels and the stream pin ranges all count from the same setting, and
the floorplan check now measures the channels from the placed partitions'
outlines (``make check-top-floorplan``, which CI runs on the top's
floorplan; ``make test-check-channel`` moves the east partition one site
east and sees the check fail at 30.24 um). The TopMetal2 straps and their
feed points follow the die, which is 1.44 um narrower, and the feed table
is written by ``flow/lib/power_sources.py`` from the routed DEF.

================================ ================== ==================
figure                           so-top-3           top-r9
================================ ================== ==================
channels                         30.24 um           29.76 um
die                              3853.92 x 2207.52  3852.48 x 2207.52
die area                         8,507,700 um2      8,504,500 um2
setup (sign-off, func slow)      +0.024 ns          +0.093 ns
hold (sign-off, fast)            +0.049 ns          +0.064 ns
worst port register, func        0.325 ns           0.111 ns
worst port register, shift       0.451 ns           0.341 ns
================================ ================== ==================

top-r9's sign-off figures come from ``signoff run --only timing`` on the
closure stage's layout. The rebuilt tree happened to put the AXI4 pin
registers within 0.111 ns in func, so that half of the miss went away
without a fix, which is no reason to trust it. In shift, the video copy's
first scan flop (``u_regs.u_video_copy.renew``) still sat 0.30 to 0.34 ns
early at every corner.

Cause
-----

The video clock has 296 registers: 289 at the east end, beside its pin,
and the seven registers of the video copy's handshake in the APB unit at
the west end of the band. The tree builder placed the root buffer at
x = 396 um, 3.4 mm from the pin, and brought the east registers back over
one long wire from ``clkbuf_8_0_0_clk_video`` to ``clkbuf_9_1_0_clk_video``.
The flow's extraction gave that wire 0.594 ns at the slow corner and
sign-off's 0.772 ns, so the east registers, which make the mean, arrived
0.18 ns later at sign-off than the flow had balanced them, and the west
registers looked early.

.. code-block:: text

   sign-off, top-r9, shift, slow
     0.163   1.957 ^ clkbuf_8_0_0_clk_video/X (sg13g2_buf_8)
     0.772   2.730 ^ clkbuf_9_1_0_clk_video/X (sg13g2_buf_8)      east branch
     ...     4.063 ^ u_regs.u_video_copy.renew$_DFFE_PN1P_/CLK    mean 4.574

Fix (top-r10)
-------------

The tree is now built without the far group. ``flow/lib/far_clock.tcl``
takes the copy's seven clock pins off the net before clock tree synthesis
(only registers already on the named clock), and afterwards hangs them on
a trunk of ``sg13g2_buf_16`` every 700 um from the tree net whose arrival,
plus the trunk, comes nearest the mean. Each trunk buffer joins the unit
region it stands in, since the legalizer otherwise pushed them out into the
channels, 800 um from where they belong. The group is measured once more
after legalization and moved to the tap that makes up the error. The
settings are in ``flow/mvc_top/clock.tcl``.

A first try took every register of ``u_regs.u_video_copy.*``, including
its APB-domain registers, and hung them on the video clock. The closure
stage then showed an APB input bound at -5.8 ns, which gave the fault
away; the group now takes only the clock's own registers. A second try
named the trunk's nets like its buffers, which sign-off's netlist cannot
hold apart (``far_clock_0_0`` as both, parasitics check failed), so the
nets are now ``far_clock_net_*``.

The root of the video tree now sits beside its pin, and its latency fell
from 4.1 to 1.4 ns. The core clock's tree came out different too, and
better balanced.

==================================== ============= ============= ==============
figure (sign-off, ``--only timing``) so-top-3      top-r9        top-r10
==================================== ============= ============= ==============
setup, worst (func slow)             +0.024 ns     +0.093 ns     +0.326 ns
hold, worst (fast)                   +0.049 ns     +0.064 ns     +0.031 ns
port registers, worst of all         0.451 ns      0.341 ns      0.108 ns
modes and corners
clock skew (sign-off's figure)       not kept      0.618 ns      0.363 ns
clock latency (core, slow)           not kept      5.346 ns      4.707 ns
==================================== ============= ============= ==============

The closure stage's own report on top-r10 reads +0.254 ns setup and
+0.063 ns hold. The AXI4 input paths now have room: no delay cell on a
failing path had to become a buffer, where top-r9 needed three. The row
port-skew-top is closed by this first attempt; the whole run so-top-4
judges the same layout.
