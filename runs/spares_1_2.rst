Release 1.2 in progress: spare cells and the metal revision
===========================================================

The runs of release 1.2 so far, all on the working tree of the commits
named, on one build folder that was empty when the session started.
Nothing here is a clean-checkout run, and release 1.2 is not declared.

Base layouts with spare cells
-----------------------------

``make gds-top`` built both levels from RTL to GDS with the spare groups
that the specification's floorplan section (Spare cells) sets: 21 groups
(336 cells) in the partition and 52 groups (832 cells) in the top.

Sign-off of the partition (run column-spares-2, at ``2525c26``'s
configuration, with ``runs/signoff.csv`` as ``112c1ef`` commits it):

.. code-block:: text

   SIGNOFF PASS mvc_column: 32 passed; not applicable: rebuilt, levels
   figures: ... cell_area_um2=3.6332e+05 wire_length_um=1.7219e+06 power_mw=15.275
            period_ns=8.695 setup_slack_ns=0.10507 hold_slack_ns=0.071844 ...

The run before it (column-spares-1) failed only ``record``, because the
file still held 1.1.1's figures; ``--record`` with ``--only`` on the
checks that give the recorded figures renewed them (run column-record-1).

Sign-off of the top with ``--record`` (run top-spares-2):

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 723 s
           fail registers: 17 of 7222 registers' next states differ from the RTL: u_comp.column_blank,
           u_sched.blank[0], u_sched.blank[10], u_sched.blank[11], u_sched.blank[12] and 12 more
   FAIL  levels       0 of 1 items passed, 0 s
           fail mvc_column: build/signoff/mvc_column/report.json says FAIL
   figures: ... cell_area_um2=8.2566e+05 wire_length_um=5.2345e+06 power_mw=94.937
            period_ns=8.695 setup_slack_ns=0.19539 hold_slack_ns=0.074729 ...
   SIGNOFF FAIL mvc_top (not signed off): 30 passed; failed: rtl, levels; not applicable: rebuilt, record

``levels`` failed because the partition's report was then column-spares-1's;
column-spares-2 passes since, but the top has not been run again. The rtl
report names the same 17 registers as release 1.0.1's ECO top did. 1.1.1's
top passed rtl; its synthesis had 25,107 cells and this one 25,164, since
the partition's timing views changed with its spares. ``equiv`` passed in
the same run. An own equivalence run of the top's final netlist against the
RTL (all three clocks, partitions at their pins) ended undecided: the
prover asked for the resets to be named. The report stays open in
``signoff/pending``, unexplained.

Metal revision
--------------

``make metal-eco`` (run metal-eco-3, at ``2525c26``) rebuilt the revision on
the top's routed base: 110 spare cells used, 25 of them flip-flops, and 206
nets routed again. Its own timing after the stage, on its extraction:

.. code-block:: text

   corner group            setup       tns   fail      hold       tns   fail
   slow   clk_core         0.142     0.000      0     0.192     0.000      0
   slow   clk_apb          2.636     0.000      0     0.330     0.000      0
   fast   clk_core         1.767     0.000      0     0.076     0.000      0
   fast   clk_apb          7.070     0.000      0     0.096     0.000      0

The change list (``make eco-changes``): 140 instances with 407 pins
rewired; 348 nets changed, of which 120 added, 86 with changed
connections and 142 with the same pins and new wires; all 123,562
components keep their master and place. The layer comparison of the two
GDS files (``make layer-diff``, run layer-diff-1, whose table named the
layers from the kit's LEF/DEF map; the script now takes the names from the
kit's layer properties and has not been run again since) found every cell and all
123,562 placements unchanged and 13 mask layers changed: Metal1 to Metal5,
TopMetal1, TopMetal2 and all six via layers. Metal1 changed by 11.7 um2
added and 4.3 um2 removed, the landing of new Via1 cuts on cell pins.
Both checks failed as they must on their bad inputs (a copy with one cell
moved by a site, and a missing GDS).

The chain description (``make scan-chains``) lists the spare flip-flops as
unscanned: 42 unused in the partition, 272 in the top (104 of its own and
42 in each partition), and in the revision 25 in use, 0.12% of the top's
21,127 flops in use, which scan neither loads nor observes.

Not run: the revision's sign-off and release runs, the base's release
runs, the hand-off, and the clean-checkout ``make signoff``.
