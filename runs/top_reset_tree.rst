Top placement: reset trees and the compositor's place
=====================================================

These runs take the top to placement on the current RTL, where the
compositor registers its line-cache request (fa8637e), on the abstract of
the placed partition. Timing is at the slow corner on ideal clocks, on
placement parasitics.

What failed
-----------

The first run on this RTL (the plan's unit order, repair as before) missed
``clk_core`` by 1.906 ns, and the asynchronous group by 4.418 ns. Both were
the core reset. Its synchronizer drives one net to 4,251 loads, among them
the four partitions' ``rst_core_n``, whose timing views ask for the reset
3.3 ns before the edge. Repair had strung weak buffers along it, so a
``sg13g2_buf_1`` drove 0.18 pF with a 1.1 ns slew:

.. code-block:: text

   Startpoint: u_reset_sync_core.stage2$_DFF_PN0_
   Endpoint: u_column0 (rising edge-triggered flip-flop clocked by clk_core)
        5    0.131    0.423    0.741    7.012 ^ load_slew7598/X (sg13g2_buf_2)
                                     7.023   data arrival time
                           -3.317    5.117   library setup time
                                    -1.906   slack (VIOLATED)

Reset trees
-----------

Every net with more than 64 loads that are mostly asynchronous set and
reset pins now gets a buffer tree right after the scan chains are stitched.
The loads are split into compact groups of at most 8, a buffer goes at the
centre of each group, and the same is done one level up until a single
buffer beside the synchronizer's bypass mux takes what is left. Buffers
of drive 4, 8 or 16 are chosen by the span of their group. The tree is
marked don't-touch until routing, because in a first try repair sized its
buffers down to ``sg13g2_buf_1`` and the reset then missed by 6.9 ns.

At the top four nets qualify: the core reset (611 buffers in 5 levels), the
video reset's flush of the core domain (280 in 4), and two smaller ones (36
and 27). The core reset now reaches a partition pin at 2.19 ns, 2.9 ns
before its view asks for it, and the worst recovery slack is +3.58 ns. The
partition needs no tree, because timing-driven placement already buffers
its ``rst_core_n`` to a fanout of 8.

The compositor beside the scheduler
-----------------------------------

With the reset mended, the top missed by 0.596 ns on one kind of path. The
compositor's column decision reads the scheduler's slot states and returns
into the scheduler within the same cycle, so it crosses the AXI4 master's
1,143 um region twice:

.. code-block:: text

   Startpoint: u_comp.column[0]$_DFFE_PN0P_
     4    0.312    0.092    0.406    1.517 ^ _3048_/X (sg13g2_buf_16)
     3    0.016    0.195    0.865    2.382 ^ u_sched._06757_/Y (sg13g2_nand2b_2)
     ...
     2    0.011    0.062    0.249    4.945 ^ u_comp._1845_/X (sg13g2_or4_2)
     ...
   Endpoint: u_sched.buffer_write[11][1]$_DFFE_PN0P_
                                    -0.596   slack (VIOLATED)

Two orders of the unit regions were tried on the same netlist, each with the
core reset's tree:

============================ ============ ============ ============
run                          top-p6       top-p7       trial
============================ ============ ============ ============
regions, west to east        regs, sched, regs, comp,  regs, sched,
                             axi, comp,   sched, axi,  comp, axi,
                             ofifo,       ofifo,       ofifo,
                             timing       timing       timing
placed WNS (ns)              -0.596       +0.448       +0.715
placed TNS (ns)              -38.106      0            0
WNS on global route (ns)     not run      +0.211       -0.159
overflow (tracks)            not run      1,224        3,347
share of die over capacity   not run      0.2%         0.7%
============================ ============ ============ ============

top-p7 keeps the compositor west of the scheduler, the order that top-p5 had
tried before the reset had a tree. It meets on both parasitics, and its
band routes with a twentieth of top-p4's overflow. The AXI4 master now
spans 1,814 to 2,956 um, so its centre lies 450 um east of the die's middle,
and its pins stay within 600 um of the middle. The AXI4 port paths meet in
top-p7. The specification's floorplan table still places the compositor at
the east end and needs the same change.

=============================== ============== ==============
figure                          top-p4         top-p7
=============================== ============== ==============
placed WNS ``clk_core`` (ns)    -0.835         +0.448
placed TNS (ns)                 -56.478        0
worst recovery (ns)             -0.822         +3.577
WNS on global route (ns)        -0.348         +0.211
global route overflow (tracks)  26,863 edges   1,224 tracks
                                                on 1,118 edges
share of die over capacity      6.4%           0.2%
area (um2), utilization         7,322,247,     7,311,754,
                                87%            86%
=============================== ============== ==============

The top-p7 overflow is counted against capacities cut by the router's
adjustments (0.5 on Metal2, 0.4 on Metal3, 0.15 above), and every overfull
edge still has free tracks. The tightest spot is in the scheduler's region at
(1,267, 115) um, at 107%.

Not checked
-----------

The trial order (scheduler, then compositor) was run from a copy of the
floorplan script with the region list changed, and is not kept. These runs
used the placed partition's abstract, with ideal clocks. The crossing bounds
of the top are set per pair of clocks and cover the status synchronizers in
``u_regs.g_status[*]`` whatever their names, so ``clk_apb`` is timed as a
crossing and meets (+4.77 ns in top-p7).
