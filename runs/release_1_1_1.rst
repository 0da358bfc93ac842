Release 1.1.1 run
=================

Release 1.1 signed off at both levels but failed the release bars on the
partition's mutants, because a release counts only the bench that the
design names as its own, and for the partition that was the full-chip
bench ``mvc_tb``, which catches 24 of 30. Revision 1.1.1 makes the
partition's port-level bench its own bench, gives that bench outcome checks
for two behaviours that the specification now states, and a workload run
for the partition's power. It changes no RTL and no layout.

Runs
----

=================== ======================================================= =====================================
run                 what                                                    result
=================== ======================================================= =====================================
bench-swap-1        the partition's sign-off, ``--only`` the function       all passed; 28 of 30 and 19 of 20 by
                    checks, power, ir and record, with 1.1's port bench     the port bench alone; record failed
                    as the partition's own                                  on power (34.88 mW against 12.31)
release-trial-1     ``make release`` on make-signoff-6's layouts, with      partition: all passed but record
                    bench-swap-1's configuration and its power recorded     (14 figures of ``mvc_tb`` no longer
                                                                            measured); top: all passed but
                                                                            levels and record
power-window-1      the top's bench and power, with the measured frame      34.01 mW of the top's own, against
                    as the power window                                     26.49 over the whole run
workload-1          the partition's power from the port bench's new         14.93 mW
                    workload run
ports-4             the 1.1.1 port bench, 100 seeds from random register    100 passed
                    starts
record-1            both levels' whole sign-off with ``--record`` on        SIGNOFF PASS at both levels
                    make-signoff-6's layouts, 1.1.1's configuration
make-signoff-7      ``make signoff`` from a clean checkout of the release   see below
                    commit
release-column-2,   ``make release`` on make-signoff-7's layouts            see below
release-top-1
=================== ======================================================= =====================================

Which bench binds
-----------------

The full-chip bench tests a partition only through the top, and four of
its survivors on 1.1's RTL (7, 18, 31 and 34) are faults at the
partition's pins that none of its runs turned into a wrong output. Two of
them only move or waste a write slot, so no run of the top can see them.
The port bench judges those pins and catches all four. So the partition's
design description now names the port bench, and the partition's sign-off
runs ``mvc_tb`` beside it as an extra bench. At a release the port bench
binds for the partition and ``mvc_tb`` for the top. The verification
document (Mutants, Partition port bench) gives the scores by bench.

In bench-swap-1 the port bench alone caught 28 of 30 and 19 of 20 in
control logic, the same as both benches together in make-signoff-6:

.. code-block:: text

   note: all: 93.3% by the design's own bench alone, which is what binds at a release
   note: control: 95.0% by the design's own bench alone, which is what binds at a release

Power
-----

A block that has a bench of its own takes its power from that bench's
workload run, and the top counts each copy at that figure. The port bench's
first run in bench-swap-1 was a stress run, every input at full rate and
the line cache busy in most cycles, which gave 34.88 mW per partition. The
port bench now has a workload run at the product's rates (verification
document, Partition port bench), and sign-off counts power over its two
steady input frames: 14.93 mW (workload-1). The partition took 12.31 mW in
1.1, where its power was that of the full-chip workload averaged over the
whole run. That run spends about 55% of its time before every window shows
an input frame, while the line caches are still idle: the line-cache SRAMs
were enabled in 10.9% of its cycles against 22.5% at the product's rates.

The top's power was averaged over the same whole run. For the figures to
mean sustained operation at both levels, the top's sign-off now counts the
workload run's measured frame, which the bench bounds with two FIGURE
lines. On the same layout the top's own cells take 34.01 mW there against
26.49 mW over the whole run (power-window-1).

================= ============ =============== ===========
figure            1.1          1.1.1           run
================= ============ =============== ===========
partition         12.31 mW     14.93 mW        record-1
top's own cells   26.49 mW     34.03 mW        record-1
whole design      75.75 mW     93.75 mW        record-1
================= ============ =============== ===========

The design is unchanged, so 75.75 mW is still its power averaged over the
whole workload run, which is how 1.1's target of at most 80 mW was
measured. Over the measured frame, at sustained traffic, the whole design
takes 93.75 mW, above that target. This stays open.

Flow cleanups
-------------

The top's closure no longer swaps delay cells on failing paths, since the
updated kit has none, and GDS files are written without time stamps. The
closure stage was rerun on make-signoff-6's routed top: its DEF is byte for
byte make-signoff-6's (``cmp``, MD5 ``6f671852cf47be74cfaf4d516015bf61``),
as is the partition's final DEF (``bbba89f2ed50a57cb2cf121ae888a4fc``),
which no changed input touches. The GDS files of both levels, written
twice, were byte-equal, and KLayout's layout diff found them equal in
geometry to make-signoff-6's.

make-signoff-7
--------------

``make signoff SIGNOFF_JOBS="8 --record"`` from a clean checkout of
``31113cb`` on an empty build folder, with the specification's lock beside
it and sign-off at 1.6d, ended with exit 0 after 58 minutes:

.. code-block:: text

   SIGNOFF PASS mvc_column: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS mvc_top: 32 passed; not applicable: rebuilt, record

``--record`` left ``runs/signoff.csv`` unchanged, so every recorded figure
is record-1's: the partition 14.93 mW, the whole design 93.75 mW, IR drop
0.052% and 0.702%, and timing as in 1.1. The final DEF files of both levels
are byte for byte make-signoff-6's (``bbba89f2...`` for the partition's
``final.def``, ``6f671852...`` for the top's ``closure.def``), and the GDS
files are byte for byte those written twice in the flow cleanups above.
The project's own checks passed on both layouts and each of their bad
inputs failed as it must; the grids' worst current density is 0.09 of the
kit's limit in the partition and 0.40 in the top (Metal1 rails).

Release runs
------------

``make release RELEASE_JOBS=8`` in the same checkout, on make-signoff-7's
layouts, ran the partition's release bars and then the top's, whose
``levels`` check read the partition's release run:

.. code-block:: text

   release-column-2:
   PASS  mutants      2 of 2 items passed, 198 s
     all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 2 set aside)
     control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   SIGNOFF PASS mvc_column: 32 passed; not applicable: rebuilt, levels

   release-top-1:
   PASS  mutants      2 of 2 items passed, 981 s
     all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
     control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   PASS  levels       build/signoff/mvc_column/report.json says PASS
   SIGNOFF PASS mvc_top: 33 passed; not applicable: rebuilt

``make release`` ended with exit 0 after 22 minutes; make-signoff-7 and
it took 73.6 minutes together. The partition's survivors are 3, 8 and 110,
as in bench-swap-1 (verification document, Mutants). A release run also
compares the figures with ``runs/signoff.csv``, and both passed that
(``record``, 16 and 31 items). At a release sign-off runs the kit's main
DRC deck but not its extra rules or the density check, because each level
has over 10,000 cells; the extra rules ran and passed in make-signoff-7.

What was not run for 1.1.1: the full-frame raster run (``make raster``) and
``make handoff``, since neither the RTL nor the layouts changed from 1.1,
whose runs raster-2 and make-signoff-6's hand-off stand; and the stricter
antenna deck, which found nothing on the same GDS geometry (antenna-11).
