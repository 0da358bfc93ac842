Whole sign-off of the top on the frozen RTL
===========================================

Run so-top-3 is the first whole sign-off of ``mvc_top`` that passes. Its
layout is the closure stage's at ``7002684`` (see the record of the top's
timing closure), on the RTL of ``27765f2`` and the bench of ``245ee9e``,
with the partition of so-column-2 inside. It ran with ``--record``, which
wrote the top's rows of ``runs/signoff.csv``.

::

   PASS  slack        42 of 42 items passed, 466 s
   PASS  clocks       22 of 22 items passed, 1013 s
   PASS  ir           2 of 2 items passed, 1399 s
   PASS  lvs          10 of 10 items passed, 1408 s
   PASS  gatesim      22 of 22 items passed, 1437 s
   PASS  rtl          6 of 6 items passed, 2920 s
   PASS  drc          3 of 3 items passed, 5426 s
           note: black boxes, not checked inside: mvc_column (passed in ...)
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS mvc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

============================== ============== ==============
figure                         so-top-2       so-top-3
============================== ============== ==============
setup slack, slow (ns)         -0.364         +0.024
hold slack, fast (ns)          not kept       +0.049
port skew, clk_core, func (ns) 0.550          0.325
static IR drop (%)             0.11 (a)       0.707
power (mW)                     not kept       98.14
utilization (sign-off's)       not kept       87.6%
DRC                            not finished   pass
verdict                        FAIL           PASS
============================== ============== ==============

(a) so-top-1, with the default feed over every strap. so-top-3 feeds the
grid at both ends of each TopMetal2 strap, where the chip grid meets it.

The DRC ran the kit's main and extra rules on the top and took 90 minutes.
Its extra rules reported one M3.d marker (a Via2 landing pad of 0.058 um2
at 572.975, 405.2) inside ``u_column0``, whose interior the check leaves to
the partition's own run. The GDS of the partition holds the wire that the
pad belongs to (0.922 um2 when merged), and so-column-2 passed the same
rules on it.

The project's own checks ran on the same layouts and passed: scan shift
through all seven chains, four states after reset, flat timing between
registers in func and shift at both corners, utilization, and current
density (worst 0.43 of the limit, VDD Metal1 beside the clock root at
1925.7, 400.7). The top's clk_core port registers reach 0.325 ns from the
mean in func at the slow corner, 25 ps over the specification's 0.3 ns and
under sign-off's 0.5 ns. They are the AXI4 pin registers, which sit late on
the tree, and the AXI4 input paths lean on that. The miss stands in
``signoff/pending``.
