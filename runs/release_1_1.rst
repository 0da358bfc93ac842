Release 1.1 run
===============

make-signoff-5 built revision 1.1 at ``4e9cca0`` and passed every check of
both levels but the partition's mutant score, 80% (24 of 30, at least 85).
The locked full-chip bench reaches the partition only through the top. We
added a bench of the partition at its own ports (``f3295b7``), which the
partition's sign-off configuration runs as an extra bench beside the
locked one. Neither the RTL nor the flow changed, so the layouts are those
of make-signoff-5.

Port bench
----------

The bench and its checks are described in the verification document
(section Partition port bench). Three runs were made of it outside
sign-off, all on the RTL of ``39c1a67`` with the kit's cell models that
sign-off's mutant check writes:

======== ================================================ ==============================
run      what                                             result
======== ================================================ ==============================
ports-1  100 seeds, registers from random starts          100 passed
ports-2  seeds 1 to 3 against each of the 57 mutants of   all caught but 3, 8, 110, the
         make-signoff-5's draw, on its mutated design     two set aside and the five
                                                          proved equivalent
ports-3  the partition's sign-off, ``--only lock,design,   all six passed; mutants 28 of
         bench,coverage,mutants,gatesim``, with the port  30 and 19 of 20
         bench as an extra bench
======== ================================================ ==============================

In ports-2 the run without a mutant passed, and every mutant that the
locked bench caught failed the port bench too, so the new checks are seen
to fail on bad designs. The survivors 7, 18, 31 and 34 of the locked bench
fail it on every seed:

.. code-block:: text

   mutant 7:  BENCH FAIL cycle 10432: input 3: wb_queue_high with 1 words queued and no line end
   mutant 18: BENCH FAIL cycle 4012: input 1 line 4 burst 0: frame_first 0, expected 1
   mutant 31: BENCH FAIL cycle 8: input 3: wb_queue_high with 0 words queued and no line end
   mutant 34: BENCH FAIL cycle 12754: input 2 line 11 burst 7: reported complete while its slot
              holds a burst not yet read out

(seed 1, with ``+verilator+seed+1 +verilator+rand+reset+1`` as the mutant
check runs it.)

make-signoff-6
--------------

``make signoff SIGNOFF_JOBS="5 --record"`` from a clean checkout of
``f3295b7`` on an empty build folder, with the specification's lock beside
it and sign-off at 1.6d, ended with exit 0 after 63.8 minutes. Both levels
are signed off:

.. code-block:: text

   SIGNOFF PASS mvc_column: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS mvc_top: 32 passed; not applicable: rebuilt, record

The partition's mutant check, with the port bench beside the locked one:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 952 s
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
           note: survivor 3 (all): rtl/mvc_clock_gate.sv:9: ... inverted at pin CLK of u_packer2.g_slot[0].u_clock_gate.u_cell
           note: survivor 8 (all): rtl/mvc_packer.sv:194: bit 2 of a constant inverted in 'take = 1'b1;', ...
           note: control: 75.0% by the design's own bench alone, which is what binds at a release
           note: survivor 110 (control): rtl/mvc_wbuf.sv:45: u_wbuf.read stuck at 0 in '!read', ...

The top's ``levels`` check read this partition run and passed. The final
DEF files of both levels are byte for byte those of make-signoff-5, and the
GDS files have the same geometry (compared with KLayout's layout diff),
differing only in their time stamps. ``--record`` left
``runs/signoff.csv`` unchanged, so every recorded figure equals
make-signoff-5's. The project's own checks passed on both layouts and each
of their bad inputs failed as it must.

``make -j4 handoff`` in the same checkout ended with exit 0 in 35 seconds
and wrote 24 files. The plain STA check agreed with sign-off within 3.2 ps
in all 12 sessions (the top's setup in func at the fast corner, 1.7544
against 1.7576 ns), and its three bad inputs failed.

Release bars
------------

A run with ``--release`` counts only the design's own bench, which for the
partition is the locked full-chip bench. We ran it once on the partition
(release-column-1, on make-signoff-5's layouts, which make-signoff-6
rebuilt unchanged). Every check passed but the mutants:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 918 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 2 set aside)
   SIGNOFF FAIL mvc_column (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels

The release bar for the partition's mutants can only be met by the locked
bench, which this revision may not change, so no release run of the top
was made.

Stricter antenna deck
---------------------

The stricter copy of the kit's antenna deck from sign-off's closing notes
(which does not pass a net for a diode that only a higher metal joins)
was run on make-signoff-5's GDS of both levels (antenna-11), in about 3
minutes for the partition and 13 for the top. Neither report holds a single marker.
make-signoff-6's GDS files have the same geometry.
