Second whole sign-off of the partition
======================================

Run so-column-2 is the first whole sign-off of ``mvc_column`` that passes.
It ran on the layout of column-r6 (partition netlist unchanged since
``11418c0``; a fresh synthesis at ``d4afac0`` gave the same netlist, so no
stage after it was redone), with the RTL and bench of ``d4afac0`` and
``--record``, which wrote the partition's rows of ``runs/signoff.csv``.

::

   PASS  bench        14 of 14 items passed, 961 s
   PASS  rtl          6 of 6 items passed, 1018 s
   PASS  slack        42 of 42 items passed, 1125 s
   PASS  ir           2 of 2 items passed, 1411 s
   PASS  gatesim      22 of 22 items passed, 1418 s
   PASS  drc          3 of 3 items passed, 1446 s
   PASS  mutants      2 of 2 items passed, 1777 s
   SIGNOFF PASS mvc_column: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The gate-level check, which failed every run in so-column-1 on an
assertion before any reset had acted, passes 22 of 22 now that the bench's
reset sequence gives every reset an edge before the first clock
(``245ee9e``). Nothing else changed from so-column-1.

============================== ============= =============
figure                         so-column-1   so-column-2
============================== ============= =============
setup slack, slow (ns)         +0.967        +0.967
hold slack, fast (ns)          +0.079        +0.079
static IR drop (%)             0.067         0.067
power (mW)                     16.28         16.28
clock latency / skew (ns)      not kept      2.63 / 0.34
port skew (ns)                 0.18          0.18
utilization (sign-off's)       not kept      58.6%
gatesim                        fail          pass
verdict                        FAIL          PASS
============================== ============= =============

The project's own checks were run on the same layout and IR files:
current density passes with a worst ratio of 0.18 (VDD, Metal1 pin finger
at 686.05, 1126.44), the scan shift check passes on the one chain of 3,468
flops, and the four-state check finds no unknown output in 3,000 cycles
after reset. Sign-off's IR run feeds the partition over its 36 TopMetal1
pin shapes per net, so its TopMetal1 carries no current in that file.
