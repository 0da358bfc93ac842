Top band congestion and unit regions
====================================

The top places its four partitions in a row on their abstract
(938.40 x 1,769.04 um each) with 30.24 um channels, so its core is
4 x 938.40 + 3 x 30.24 = 3,844.32 um wide. All of the top's own logic lives
in the south band, apart from repeaters in the channels and port buffers in
the 30.24 um north strip. Over the partitions the abstract blocks Metal1 to
TopMetal1, so only TopMetal2 crosses them.

What we saw
-----------

top-p1 used the plan's 230 um band and no guidance for the placer. It met
placed timing on ``clk_core`` (+0.209 ns), but global routing overflowed
over 1,070,000 tracks in its first rounds, with 20% of the die above
capacity, and we stopped it. Counting the nets that cross a vertical cut of
the band showed why:

======== ====================== ===============================
cut x    nets crossing the cut  of them to partition pins
======== ====================== ===============================
500      2,020                  181
1,927    3,721                  172
2,400    3,929                  173
======== ====================== ===============================

The band's Metal3 and Metal5 give about 1,090 horizontal tracks. The
partition buses are only a few hundred of the crossing nets. The rest come
from the placer spreading each unit along the whole band: the AXI4 master's
flops ran from x = 209 to 3,008 um (10th to 90th percentile), the
compositor's from 743 to 3,112 um.

Fixes
-----

Synthesis keeps the six top units apart (``mvc_sched``, ``mvc_axi``,
``mvc_comp``, ``mvc_ofifo``, ``mvc_timing``, ``mvc_regs``), so every cell
carries its unit's name. The floorplan gives each unit a region across the
band's height, as wide as its share of the band's cell area, west to east as
the data flows. The logic between units (merge registers, reset
synchronizers) joins the unit it shares most nets with. Soft blockages keep
logic out of the channels and the north strip, and cells that repair adds
join the region they land in, since legalization would otherwise push them
out of every region.

top-p2 with regions and a 302 um band cut the overflow tenfold. The band
was then still 59% full of cells after repair, and the band's height was
set by the density at which global routing fits:

========================== ========== ========== ==========
run                        top-p1     top-p2     top-p3
========================== ========== ========== ==========
band height (um)           230        302        401
unit regions               no         yes        yes
overflow (edges)           unfinished 133,926    52,957
share of die over capacity 20%        13.1%      7.3%
WNS ``clk_core`` (ns)      +0.209     -0.197     +0.376
========================== ========== ========== ==========

The top's cells after placement take 681,987 um2 (top-p4), 1.37 times their
area at synthesis (498,350 um2), because of the scan flops and the repair
buffers. In a 400.68 um band (106 rows) that is 44% of the band. The die
becomes 3,853.92 x 2,207.52 um, against the plan's 3,970 x 2,085 um. The
partition pins also moved from Metal4 alone to Metal2 and Metal4 in top-p3,
which removed most of the overflow at the partitions' south edges.

top-p4 (3c7c2a7, with 32 read tracker entries, 22,902 top cells) adds the
glue assignment and one setup repair. Global routing leaves 26,863 overfull
edges and 6.4% of the die above capacity, the worst at 119% near the AXI4
master's partition pins.

Failing paths
-------------

top-p4 misses ``clk_core`` by 0.835 ns (135 endpoints) on placement
parasitics, and by 0.348 ns (1 endpoint) on global route parasitics. Two
kinds of path fail:

.. code-block:: text

   Startpoint: u_comp.line[1]$_DFFE_PN0P_
   Endpoint: u_sched.lc_addr[27]$_DFFE_PN0P_
                                       -0.835   slack (VIOLATED)
   Startpoint: u_reset_sync_core.stage2$_DFF_PN0_
   Endpoint: u_column0 (rising edge-triggered flip-flop clocked by clk_core)
                                       -0.808   slack (VIOLATED)

The first runs from the compositor's line register through the scheduler
and back into the compositor before it ends in the scheduler, so it crosses
the AXI4 master's region twice in one cycle. top-p5 put the compositor
beside the scheduler (regions APB, compositor, scheduler, AXI4, FIFO,
timing). Every path between units then met by 0.914 ns or more, but the
AXI4 master and its pins moved 450 um east of the middle, and the core reset
from its synchronizer to the far partition failed by 2.797 ns. The second
path is that reset: one net from the synchronizer to 6,000 top flops and
the four partitions' ``rst_core_n``, whose timing views ask for it 3.3 ns
before the edge. Repair strings weak buffers along it.

We keep the plan's order. The compositor's path needs a register at the
unit boundary or the compositor beside the scheduler, which the RTL and the
specification must decide. The reset wants a tree of its own, which the
clock tree stage can build.

Not checked
-----------

No congestion picture: OpenROAD fills its congestion heat map only in its
graphical mode, which is not available here, so the figures above stand in
for it. Global routing on the placed top only, with no clock tree, hold, detailed
routing or DRC. The partition views come from the placed partition with
ideal clocks. The crossing constraints of the top were not part of this
work. In top-p1 the crossings into the APB domain's status synchronizers
(``u_regs.g_status[*].u_error_sync`` and the like) were timed as plain
paths (-1.678 ns) because their names do not match ``*u_sync*stage1*``. In
top-p4 ``clk_apb`` meets.
