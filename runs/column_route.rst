Partition clock tree and routing
================================

These runs take ``mvc_column`` from placement through its clock tree,
routing and GDS, and then through sign-off's layout checks
(``--only slack,electrical,clocks,placement,routing,antenna``). The flow's
own figures are at the slow corner (1.08 V, 125 C) and the fast corner
(1.32 V, -40 C) on the flow's extraction rules, with 5% derates.
Sign-off's figures are its own, with the maximum wire capacitance at the
slow corner and the minimum at the fast one.

Clock tree
----------

The tree holds 740 to 822 buffers in 14 to 18 levels, a latency of 2.2 to
2.5 ns at the slow corner and a skew of 70 to 104 ps by the tree builder.
The SRAMs' early branch lands within 0.1 ns of its aim, here in column-r3
after the clock tree stage:

.. code-block:: text

   SRAM clock at slow: flops' mean arrival 2.245 ns
     u_lcache.u_sram_high.u_macro             arrival 1.189 ns, advance 1.057 ns
     u_lcache.u_sram_low.u_macro              arrival 1.318 ns, advance 0.927 ns
     u_wbuf.u_sram_high.u_macro               arrival 1.213 ns, advance 1.032 ns
     u_wbuf.u_sram_low.u_macro                arrival 1.198 ns, advance 1.047 ns
   SRAM clock at fast: flops' mean arrival 0.982 ns
     ...                                      advance 0.406 to 0.473 ns
   SRAM inputs: 6 hold buffers

The first try hung each SRAM's buffer straight on a net high in the tree,
with the long wire to the SRAM on that net. That slowed everything below it
by 0.49 ns, and the SRAMs ended 1.2 to 1.7 ns early. Each SRAM's branch now
starts with a buffer beside the tree net's driver. After routing the
advance reads 0.89 to 0.93 ns at the slow corner (column-r2), because
repair and real wires move the flops' mean a little. The hold of the
SRAMs' data and mask inputs (1.07 ns at slow) then needs at most 8 hold
buffers in all, and none in column-r6.

Runs
----

column-r1 was the first routed partition. Detailed routing closed with no
violation in under three minutes. Its final report read the clock tree
with no wire at all, because the router's extraction does not reach the
timer unless it is asked to, and it showed hold misses into the SRAMs
(-0.055 ns) that were not there. On its own SPEF it read:

.. code-block:: text

   corner group            setup       tns   fail      hold       tns   fail
   slow   clk_core         1.104     0.000      0     0.025     0.000      0
   fast   clk_core         2.474     0.000      0    -0.020    -0.020      1

The final stage now writes the SPEF and reads it back, and the routing stage
ends with a repair on extracted wires (hold margin 0.05 ns). column-r2 also
moved the TopMetal1 straps so that each side gap holds a VDD and a VSS
strap. With a lone VSS strap there, the grid had added four short VDD
pieces at x = 38 um beside the SRAMs, which showed as extra supply pins in
the abstract.

Sign-off on column-r2 failed on two points:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 305 ports meet logic with no buffer or pad between:
                lc_rd_data[0], lc_rd_data[100], ... and 300 more
   FAIL  slack        39 of 42 items passed
           fail hold/shift/fast_1p32V_m40C: -0.061489 ns (at least 0), scan_in to
                u_packer2.g_entry[2].stored_word[11]$_DFF_PN0_/SCD

Placement now puts a buffer on every port (``buffer_ports``), and one on each
port that the functional constraints hold by case analysis (``scan_in``,
``scan_en``, ``test_mode``), which ``buffer_ports`` leaves out. The path
from ``scan_in`` into the first flop is timed in shift alone, so the clock
tree stage repairs hold once more with the shift constraints. That gave
column-r3, whose timing passed at sign-off, but whose electrical check
found the SRAMs' address pins over their slew limits at the fast and
typical corners, which are tighter than the slow corner's:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 2 pins over; worst
        u_wbuf.u_sram_low.u_macro/A_ADDR[7] 0.4946 ns (at most 0.476)
   fail slew/func/fast_1p32V_m40C: 2 pins over; worst
        u_wbuf.u_sram_low.u_macro/A_ADDR[7] 0.4146 ns (at most 0.38)

The driver of that address bit stood in the middle band, so its wire
crossed the lower SRAM on Metal5 and TopMetal1 to reach both pins. Placement
read 0.26 ns of slew on it, and routing nearly doubled that. column-r4
repaired slew and load again after global routing with the fast corner
loaded. It cured the pins, but its new buffers split nets that cross the
SRAMs, and detailed routing stopped with 2,299 violations over them, most
on TopMetal1:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2299.
   Viol/Layer      Metal1 Metal2 Metal5 To..a1 To..l1
   Metal Spacing        0      0    268      0   2694
   Short                0      6    121      0    440

Instead, placement now gives every SRAM input whose driver stands more
than 60 um from its pins a repeater in the channel, beside the pins (236
repeaters). column-r5 passed all six checks, with the scan input's path in
shift at the fast corner as the tightest hold (+0.006 ns). The routing
stage's repair does not see that path, so column-r6 pads each scan input's
path to 0.2 ns of hold in the shift session. A general hold margin of 0.2 ns
in shift had cost 2,637 buffers and was dropped.

========================= ========== ========== ========== ========== ==========
figure                    column-r1  column-r2  column-r3  column-r5  column-r6
========================= ========== ========== ========== ========== ==========
setup, slow (ns)          +1.104     +0.816     +1.059     +0.961     +1.070
hold, slow (ns)           +0.025     +0.170     +0.302     +0.301     +0.287
hold, fast (ns)           -0.020     +0.055     +0.093     +0.095     +0.088
router violations         0          0          0          0          0
antenna violations        0          0          0          0          0
sign-off setup (ns)       not run    +0.261     +0.674     +0.868     +0.967
sign-off hold (ns)        not run    -0.061     +0.038     +0.006     +0.079
sign-off layout checks    not run    4 of 6     5 of 6     6 of 6     6 of 6
========================= ========== ========== ========== ========== ==========

Sign-off reads setup 0.1 to 0.55 ns worse than the flow, mostly on the paths
into and out of the SRAMs, because of its larger wire capacitance at the
slow corner. column-r6 reads at sign-off:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      5 of 5 items passed
   figures: die_area_um2=1.6601e+06 core_area_um2=1.6036e+06 cell_area_um2=3.3893e+05
     wire_length_um=1.6275e+06 period_ns=8.695 setup_slack_ns=0.96689 hold_slack_ns=0.079438

Its clock tree has 822 buffers in 18 levels, the port registers lie within
184 ps of their mean, and the SRAMs' clocks come 0.94 to 1.08 ns early at
the slow corner (0.41 to 0.49 ns at the fast one) with no hold buffer in
front of their inputs.

Not checked
-----------

The SRAMs' ``A_DOUT`` pins carry a capacitance limit that the router reads
as 6.4e-14 pF, so its repairs report 256 drivers over their limit at every
stage. Sign-off reads the same limit as 64 fF and finds the worst pin at
7 fF, so this is the router's reading and no fault of the kit's view. Only
the six checks above were run, and the equivalence of column-r6's routed
netlist with the RTL, which passed (``tools/equivalence.sh`` on
``final.v``, not yet a make target). Power, IR drop, DRC and LVS of the
GDS and the crossings wait for the whole sign-off run.
