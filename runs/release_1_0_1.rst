Release 1.0.1 run
=================

Release 1.0.1 changes only the hand-off of release 1.0: resolved SDC files
that source nothing, sign-off's own parasitics as the SPEF of each corner,
the scan chain files, and the evidence that the rtl row cites. The design,
the flow and the constraints are those of 1.0. We checked the release as a
new user would, from a clean checkout of ``816d84e`` on an empty build
folder, with the specification's lock beside it and sign-off at 1.6d.

make-signoff-3
--------------

``make signoff SIGNOFF_JOBS="5 --record"`` ended with exit 0 after 60.6
minutes of wall time (``real 60m35s``). It built both levels of the frozen
and the ECO design to GDS, ran sign-off on the four configurations, and
then the project's own checks and their bad inputs. The last lines of each
sign-off run:

.. code-block:: text

   SIGNOFF PASS mvc_column: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mvc_column_eco: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS mvc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN mvc_top_eco (not signed off): 31 passed; open: rtl; not applicable: rebuilt, record

``--record`` wrote every figure of the four runs to ``runs/signoff.csv``,
and the file came out unchanged, so each figure equals make-signoff-2's.
The ECO top stays open on its rtl row alone, tried again in this run:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 1664 s
           fail registers: 17 of 7222 registers' next states differ from the RTL:
           u_comp.column_blank, u_sched.blank[0], u_sched.blank[10], u_sched.blank[11], ...

The same run bears on that row in two more checks of ``mvc_top_eco``.
``equiv`` passed (6 of 6), proving the ECO top's final netlist equal to its
synthesis, and ``gatesim`` passed 22 of 22: the eleven bench runs on the
synthesis and on the final netlist, from random starts and from all ones.
Among them are the ``window`` and ``input_faults`` runs, which disable
windows and unplug an input and so drive the ``blank`` registers. The own
checks ran 14 bad inputs, and each failed as it must.

Hand-off
--------

``make -j4 handoff`` in the same checkout after the run ended with exit 0
in 54 seconds. It wrote the views of the frozen and the ECO design of both
levels, 50 files listed in ``build/handoff/SHA256SUMS``, with each mode's
resolved SDC, sign-off's SPEF of each corner and the scan chain files. The
plain STA check passed all 24 sessions (two designs, two levels, two modes,
three corners). The largest difference from sign-off's worst slack was
2.8 ps, on the frozen partition's shift setup at the slow corner (20.5710
against 20.5737 ns), against a tolerance of 75 ps. Its three bad inputs
failed as they must:

.. code-block:: text

   handoff sta: the SDC with source fails as it must: ... line 2 runs source: source /opt/signoff/sdc.tcl
   handoff sta: the SDC with period fails as it must: ... worst setup slack 0.271889 ns differs
     from sign-off's 0.966889 ns by more than 0.075 ns
   handoff sta: the SDC with input_delay fails as it must: ... check_setup: input port missing
     set_input_delay: vin0_tvalid

The scan chain files give seven chains at the top, 3,468 flops in each
partition's chain and 6,239 in the longest, the top's core chain, whose
load takes 249.56 us at 25 MHz.

What was not run
----------------

The release runs (``signoff run --release``) were not repeated for 1.0.1,
because the design and its figures are those of 1.0. The full-raster
workload (``make raster``) was not run again for the same reason.
