Release runs
============

``make signoff`` from a clean checkout, on a machine whose build folder
had been emptied, with the sign-off command at 1.6d (make-signoff-2), the
release runs (``signoff run --release``) and a probe beside them.

Build from an empty folder
--------------------------

``make signoff`` first builds both levels of the frozen and the ECO design
to GDS. The stage times of the clean checkout of ``9d4464d``, on 8 threads
a stage, with another sign-off run on the machine (``build/times.txt``):

=============================== ========
stage                           seconds
=============================== ========
partition to its final stage    171
partition abstract (4 views)    9
partition GDS                   8
top, synthesis to routing       131
top final and closure stages    58
top GDS                         15
updated kit and its check       3
partition ECO, all stages       92
top ECO, all stages             250
ECO syntheses of both levels    12
all                             749
=============================== ========

Both rebuilds from an empty folder, in clean checkouts of ``bd32668``
and ``9d4464d``, gave the same databases: the final DEFs of both levels
of both designs, and the ECO top's synthesis, have the same SHA-256.

What the first try found
------------------------

The first ``make signoff`` on the empty folder (at ``bd32668``) built
every database, and then both partition sign-off runs were skipped: the
two chains of the sign-off phase, side by side, renewed the same hash
stamp at once, and one chain's ``mv`` found no file. ``97b38b4`` gives
each stamp its own temporary file. Both top runs had started without their
partition's run and were stopped.

The rtl row, tried again
------------------------

With sign-off 1.6d, ``--only rtl`` on the ECO top (run top-eco-rtl, at
``97b38b4``) reports the same 17 registers as differing
(``u_sched.blank[0]`` to ``[15]``, ``u_comp.column_blank``), and 16 more
as undecided, which do not fail. The check compares the final netlist
with the RTL. The register cones check proves those 17 registers in the
ECO layout's netlist against the frozen layout's, which the same check
proves, and now also in the ECO synthesis against the frozen synthesis (17
of 17 equal in each; the reset multiplexer, which the two syntheses name
differently, proved by its cone). An earlier wording of the pending row
said that the check reads the synthesis; sign-off's notes say that it
reads the final netlist, and the row now says so.

The rtl check leaves no point of the frozen top unproved, while in the ECO
top it leaves 16 registers undecided besides the 17 (``u_comp.row``,
``u_comp.column_border``, the output FIFO's read-side Gray counters and
``dropping``, ``u_regs.apb_prdata[16]``, ``u_timing.last_active_line``).
After make-signoff-2, the register cones check takes those in too: on
make-signoff-2's databases, at the commit that records this, all 33
registers are equal to the frozen top's in the layouts and in the
syntheses (33 of 33 each), and its bad inputs still fail.

The equivalence tool was tried once on the whole ECO top's final netlist
against the RTL (the partitions as black boxes, ``scan_en`` and
``test_mode`` at 0, the three resets held for 8 cycles, 2,400 s allowed):
it ended undecided after 27 minutes, with 155 points not proved and its
suspects in the output FIFO. An undecided proof is no pass, so it stands for nothing here.
The row stays in ``signoff/pending``.

Sign-off runs of make-signoff-2
-------------------------------

``make signoff SIGNOFF_JOBS="5 --record"`` in a clean checkout of
``9d4464d`` under ``/var/cache``, started at 12:27 UTC and ended with
exit status 0 about 14:47. Its build took 12.5 minutes, each partition run
about 28 and each top run about 85, the two chains side by side, then the
own checks about 13.

================ ===================== ========= ======== ====== ======== ===== ==============
run              kit                   setup     hold     IR (%) power    DRC   verdict
                                       (ns)      (ns)            (mW)
================ ===================== ========= ======== ====== ======== ===== ==============
mvc_column       as installed          +0.967    +0.079   0.067  16.28    0     PASS, 28
mvc_top          as installed          +0.151    +0.034   0.677  97.76    0     PASS, 29
mvc_column_eco   updated               +0.666    +0.010   0.067  16.49    0     PASS, 30
mvc_top_eco      updated               +0.086    +0.046   0.695  99.47    0     OPEN: rtl
================ ===================== ========= ======== ====== ======== ===== ==============

The last lines of the four runs:

.. code-block:: text

   SIGNOFF PASS mvc_column: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mvc_column_eco: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF PASS mvc_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF OPEN mvc_top_eco (not signed off): 30 passed; open: rtl; not applicable: lock, rebuilt, record

and the rtl item of mvc_top_eco (its bracketed pending reason cut):

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 3583 s
           fail registers: 17 of 7222 registers' next states differ from the RTL: u_comp.column_blank,
           u_sched.blank[0], u_sched.blank[10], u_sched.blank[11], u_sched.blank[12] and 12 more

The numbers after PASS are the checks passed. ``lock`` was not applicable
in the checkout, which has no specification folder beside it; ``signoff
run --only lock`` on each of the four configurations at ``9d4464d``, in
the working copy, passed. DRC ran the kit's main and extra rules in every
run (4,963 s at the frozen top, 5,108 s at the ECO top). mvc_column_eco's
``faults`` check caught both planted faults of the updated kit; the top's
ECO run caught them too. Every figure equals the one recorded before, but
for mvc_top_eco, which had no recorded figures (so-top-eco-2 had been
stopped): its 27 rows were added to ``signoff.csv``.

The own checks on both designs passed, with their bad inputs: scan shift
through every chain and four states after reset at both levels, flat
timing (partitions' registers -0.089 to +0.229 ns from the top's mean in
the frozen design, -0.062 to +0.067 ns in the ECO design), utilization
(58.58% and 87.55%; 60.00% and 88.04%), current density, the ECO changes
(97.83% and 96.17% of the standard cells kept, no banned cell, macros,
pins and die as frozen), the updated kit, and the register cones (17 of 17
equal in the layouts and in the syntheses).

``make handoff`` then built the 44 files of the hand-off in 48 s, and
``make eco-lists`` rewrote ``doc/eco/`` with no change.

Release runs
------------

``signoff run CONFIG --release --out build/signoff/release_NAME`` in a
clean checkout of ``9d4464d`` with the databases of make-signoff-2, on
each configuration that has no pending row:

================ ========= ========= ===== ================================
configuration    setup     hold      DRC   verdict
                 (ns)      (ns)
================ ========= ========= ===== ================================
mvc_top          +0.151    +0.034    0     SIGNOFF PASS, 30 checks, 36 min
mvc_column       +0.967    +0.079    0     SIGNOFF PASS, 29 checks
mvc_column_eco   +0.666    +0.010    0     SIGNOFF PASS, 31 checks, with
                                               both kit faults
================ ========= ========= ===== ================================

Their last lines:

.. code-block:: text

   SIGNOFF PASS mvc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS mvc_column: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mvc_column_eco: 31 passed; not applicable: lock, rebuilt, levels

A release run leaves out the kit's extra DRC rules at over 10,000 cells
("the kit's extra rules were not run: this is a release of over 10,000
cells"); the whole runs above ran them. mvc_top_eco has a pending row, so
no release run was made of it.

Strict antenna deck (probe)
---------------------------

Sign-off does not judge the antenna rule on nets that cross a partition's
edge, and the kit's antenna deck passes most such faults, since it counts
a driver that only a higher metal joins. A run-time copy of the deck that
gives no net credit for a diode it does not touch (the three changes of
the sign-off command's notes for this kit, written under
``/var/cache``, outside the repository) was run once on each top GDS of
the clean checkout of ``bd32668`` with KLayout 0.30.8:

================ ========== ======== ============
GDS              categories items    run time
================ ========== ======== ============
frozen top       31         0        27 min 49 s
ECO top          31         0        31 min 28 s
================ ========== ======== ============

This is a probe, not one of the project's checks: it has no make target,
and no bad input was given to it, so an empty report shows only that the
deck found nothing, not that it would have found a fault.
