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

Second round, on a new machine
------------------------------

``make signoff SIGNOFF_JOBS=6`` on the working tree of ``ee7fe23``, on an
empty build folder (run make-signoff-wt1), rebuilt every layout and gave:

.. code-block:: text

   SIGNOFF PASS mvc_column: 32 passed; not applicable: rebuilt, levels
   SIGNOFF OPEN mvc_top (not signed off): 32 passed; open: rtl; not applicable: rebuilt
   SIGNOFF FAIL mvc_top_metal_eco (not signed off): 31 passed; failed: record; open: rtl; not applicable: rebuilt

The figures of both bases equal column-spares-2's and top-spares-2's. The
revision failed ``record`` only, since ``runs/signoff.csv`` had no rows for
it, and stayed open on its rtl row. Two of the project's own checks failed
on the layouts with spares, and each was mended:

- Flat timing counted the spare cells' open outputs, whose nets have no
  wire and so no parasitics, as 2,040 unannotated drivers (315 in each
  partition, 780 in the top). It now counts outputs that drive nothing
  apart (``8d844dc``), and passed in all four cases (functional and shift
  modes, slow and fast) with nothing else unannotated; its bad inputs still
  fail.
- The scan bench's time-out case failed on the partition's 42 spare flops
  before the simulator could time out, so the bad input failed for the
  wrong reason (``87ace2f``); it now times out as it must.

The layer comparison ran again in the same run (layer-diff-2) and named the
layers from the kit's layer properties: the same 13 mask layers changed,
Metal1 by 11.7 um2 added and 4.3 um2 removed, Metal5 by 5,489.8 and 606.9
um2, the top's own wiring of every other layer alike.

What the spares cost (``make spare-cost``, run spare-cost-1, from the same
layouts; leakage is each cell's Liberty leakage summed over the level's
standard cells, so it does not follow the tied input state):

.. code-block:: text

   mvc_column  336 cells, 5,639.2 um2, 0.59% of the placed area
               utilization 60.10% with the spares, 59.75% without
               leakage typ 0.078 of 4.807 uW (1.61%), slow 0.349 of 21.863 uW (1.60%)
   mvc_top     832 cells, 13,963.6 um2, 0.19% of the placed area (partitions included)
               utilization 88.31% with the spares, 88.15% without
               leakage typ 0.192 of 11.313 uW (1.70%), slow 0.865 of 52.068 uW (1.66%)

The rtl report
--------------

``signoff run signoff/mvc_top.toml --only rtl`` on the same top (run
top-rtl-1, 212 s) reported the same 17 registers as differing and 16 more
as undecided (``u_comp.column_border``, ``u_comp.line``, the output FIFO's
read-side Gray counters, ``read_index[0]`` and ``dropping``,
``u_regs.apb_prdata[16]``, ``u_sched.running``, ``u_sched.issued[24]``),
which do not fail. The prover's counterexample file in the check's folder
was empty. The clocks, resets, outputs and macro inputs items
passed.

The synthesis of 1.1.1 (a clean checkout of ``31113cb``) and this one
differ (25,107 against 25,164 cells), though the RTL and the synthesis
script are the same: the top's synthesis reads the partition's slow timing
view, which the spare cells changed. Both name the 17 registers alike and
clock each ``u_sched.blank[i]`` from slot i's line gate.

Three proofs were tried, none of them a check of the project:

- Yosys (``equiv_make``, ``equiv_simple``) on the two syntheses, every
  flip-flop paired by name and every other net's name hidden: the next
  states of all 51 flip-flops whose names hold ``blank`` (the 17 among
  them) were proved equal to 1.1.1's, assuming the other paired registers
  equal (476 s). 1.1.1's final netlist passed sign-off's rtl check.
- The equivalence tool on the top's final netlist against the RTL (three
  clocks, scan_en at 0, partitions at their pins, spare cells taken off a
  copy): with registers paired by name it ended undecided on registers it
  could not pair (the scheduler's ``frame_lines`` bits, which synthesis
  joined with the compositor's ``active_lines``); in its replacing mode,
  with the three resets named and held for four cycles, it ended undecided
  when its budget ran out (2,326 s).
- Yosys on the top's final netlist against the RTL as the synthesis tool
  writes it for equivalence checks (word-level, registers named as in the
  RTL): 32 of the 153 points asked for (``u_regs.apb_prdata``) were proved,
  the 17 and ``u_sched.running`` not, both before and after the nets into
  the partitions were kept from pairing by the partitions' pin names,
  though the cones of both sides reach the same paired registers. A SAT
  trace of ``u_sched.running`` could not be explained in the time there
  was. The cause was not found, and the script was not committed.

Noticed on the way: read_slang, by which Yosys reads SystemVerilog, numbers
the bits of the one-bit unpacked array ``blank [16]`` in reverse (element 0
becomes bit 15 of ``u_sched.blank``), while synthesis names element 0
``u_sched.blank[0]``. Whether sign-off's check pairs these registers by
such bit names is not known. The row stays open in ``signoff/pending``, not
as a 'tool:' row, since nothing in the project proves the 17 registers.

Clean checkout of ``02e8520``
-----------------------------

``make signoff SIGNOFF_JOBS="8 --record"`` in a clean checkout of
``02e8520`` on an empty build folder, with the specification's lock beside
it (run make-signoff-8), built both bases and the revision from RTL to GDS
and ran the three sign-offs and the own checks:

.. code-block:: text

   SIGNOFF PASS mvc_column: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF OPEN mvc_top (not signed off): 31 passed; open: rtl; not applicable: rebuilt, record
   SIGNOFF OPEN mvc_top_metal_eco (not signed off): 31 passed; open: rtl; not applicable: rebuilt, record

``--record`` left the rows of both bases in ``runs/signoff.csv``
unchanged, so their figures equal make-signoff-wt1's, and wrote the
revision's rows, committed after the run. The whole target ended with
exit 0 in 118 minutes: the own checks passed (flat timing in both modes
at both corners, utilization, current density, scan shift through every
chain and four states after reset at both levels, the revision's scan
description, the layer comparison and the change list) and every bad
input failed as it must.

``make -j4 handoff`` in the same checkout then failed: its timing check
found the spare flip-flops' clock pins unclocked. ``1cfca19`` passes a
clock pin whose only driver is a tie cell, and with that file alone
changed the target ended with exit 0 (run handoff-1): 18 timing sessions
passed (both levels and the revision, two modes, three corners) and
``build/handoff/SHA256SUMS`` lists 37 files, among them the revision's
GDS, netlist, SPEF per corner, SDC per mode, scan chain files, layer table
and its changed instances and nets. Each of the partition's sessions
reported 42 clock pins tied off. No bad input of the new rule was made: a
real flip-flop whose clock a tie cell drives would pass it too.

In a second clean checkout of ``02e8520``, on the build folder that the
CI run (``.ci/run``, empty HOME, exit 0) had left, ``make release-column
RELEASE_JOBS=6`` gave the partition's release bars (release-column-3):

.. code-block:: text

   SIGNOFF PASS mvc_column: 32 passed; not applicable: rebuilt, levels

with its port bench catching 93.3% of the mutants and 95% of those in
control logic. ``make release-top`` (release-top-2) and ``make
release-metal-eco`` (release-eco-1) then failed on the rtl row, which a
release run does not allow open, and passed every other check; the
revision's full-chip bench with the patched RTL caught 90% of the mutants
and 85% of those in control logic, as the base's did, and its gatesim ran
24 runs. release-eco-1 also failed ``record``, since that checkout had no
rows for the revision:

.. code-block:: text

   SIGNOFF FAIL mvc_top (not signed off): 32 passed; failed: rtl; not applicable: rebuilt
   SIGNOFF FAIL mvc_top_metal_eco (not signed off): 31 passed; failed: rtl, record; not applicable: rebuilt

The revision beside its base, from release-eco-1 and release-top-2 (layouts
built from the same commit): setup +0.194 ns against +0.195, hold +0.075 against +0.075,
power 95.06 mW against 94.94 for the whole design, IR drop 0.691% against
0.690%, 346 nets rerouted by sign-off's count, and ``frozen`` passing on
the base's layers, pins, pin order and outline.
