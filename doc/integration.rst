Integration notes
=================

These notes are for the chip team that places ``mvc_top`` in a die. The
ports and registers are in :doc:`interface`, the behaviour in
:doc:`specification`.

Hand-off views
--------------

Revision 1.1 is handed over as one design. Both levels are built from
synthesis on with the updated kit, which bans the delay cells and the wide
AOI cells and raises wire capacitance (see :doc:`kit_update`), and sign-off
judges them on that kit, so the views serve only a chip built with it.
The README gives sign-off's verdict on each level and the run that
made it.

Both levels keep the outline, the pins and the order of the pins along
each edge of release 1.0, so the revision drops into a chip floorplan made
for 1.0. Sign-off's frozen check holds each level to the view of 1.0's
layout in ``signoff/pins_1.0``.

``make handoff``, run after ``make signoff`` because it takes the
parasitics and slacks of the sign-off runs, builds both levels under
``build/handoff`` with a ``SHA256SUMS`` file:

============== ===============================================================
folder         views
============== ===============================================================
``mvc_top``    GDS (the partitions merged in), netlist, SPEF of the slow,
               typical and fast corners, the resolved SDC of ``func`` and
               ``shift``, the scan chains
``mvc_column`` the same, and the abstract LEF and a Liberty timing model for
               each corner
============== ===============================================================

The partition is already inside the top's GDS and netlist, so the chip
needs only the top's views, and the partition's serve a reader who times a
path inside it. The top's netlist instantiates ``mvc_column`` four times,
so a flat netlist takes the partition's netlist from the same hand-off
beside it. The top is timed with its own partition's models, so a top of
one release must never be mixed with a partition of another. The
partition's LEF has the size and pins of release 1.0, while its
obstructions and its Liberty models come from the new layout.

The SPEF files are the parasitics that sign-off extracted and timed for
each corner, three extractions on the updated kit's maximum, nominal and
minimum rules.

The SDC files are generated from the signed-off layout by
``flow/lib/handoff_sdc.tcl`` and read no other file. Every budget is
written out: clocks, uncertainty, case analysis, loads, drivers, derates,
exceptions and the port delays. A port delay counts from the clock arrival
at one reference register of its clock (``-reference_pin``), the register
nearest the mean arrival of that clock's registers at all three corners
together. One file per mode therefore serves every corner. Values are in
ns and pF, as ``set_units`` at the top of each file states.

``make handoff`` reads each level's hand-off netlist, Liberty, SPEF and SDC
in a plain STA session for every mode and corner (12 sessions), with
nothing else loaded. Every endpoint must be constrained, and the worst
setup and hold must agree with the level's sign-off run within 0.075 ns.
Sign-off counts each port delay from the register nearest the mean of its
own corner, so a port path can move by the difference in arrival between
the two registers. The check writes every difference it measured to
``build/checks/handoff_sta/slack.tsv``, and the README gives the largest. In ``func`` the session lists
the three reset pins as inputs without an input delay. They are
asynchronous and bounded by ``set_max_delay -from``.

Clocks and resets
-----------------

The three clocks are unrelated and enter on three sides: ``clk_core`` at the
south middle next to the AXI4 pins, ``clk_video`` on the east, ``clk_apb``
on the west. Time them as asynchronous groups at the chip level. Every
crossing inside the block has its own synchronizer or Gray code and is
bounded in the block's SDC.

Each reset pin may be driven at any time, asynchronously. A domain is held
for as long as its pin is low, and leaves reset two clock edges after the
pin rises. ``rst_apb_n`` must stay low over at least two rising edges of
``clk_apb``. A shorter pulse lets the APB port accept a read before the
holding registers have cleared, and the read returns the value from before
the reset.

The DRAM controller's AXI4 port must be reset together with
``rst_core_n``. The block abandons its outstanding bursts in a core reset,
and a response that arrives after it would be taken for a new burst.

Registers after power-up
------------------------

At reset the block shows a 3840x2160p60 raster with every window enabled
and no border, and it reads and writes DRAM from address 0. Before the
inputs start, software sets ``DRAM_BASE`` to the 128 MiB region that holds
the frame buffers (48 buffers of 2 MiB, 96 MiB in all), then writes 1 to
``UPDATE``. The copies land at the next start of vertical blanking of each
domain, which takes up to one frame (16.7 ms). Poll ``UPDATE`` until it
reads 0 before relying on the new values. ``DRAM_BASE`` may change only
while the inputs are stopped, because a frame written across the change is
split between two regions.

A window whose input has not delivered a whole frame shows the background
colour, and ``STATUS.INPUT_VALID`` shows which inputs have.

Genlock
-------

``ref_line`` carries one rising edge per line, in step with the reference
raster. With ``GENLOCK_EN`` set, the raster moves by at most four beats a
line to follow it, and re-locks to a new phase after three consistent
edges. ``STATUS.LOCKED`` reads 1 while it is locked.

Floorplan and power
-------------------

The die is 3852.48 x 2207.52 um, and each partition 938.40 x 1769.04 um,
with channels of 29.76 um between them. The stream inputs sit on the north edge
above their columns, the AXI4 port at the middle of the south edge, the
output stream and reference on the east, APB and scan on the west. The top's
TopMetal2 straps run east to west and take their supply from the chip grid
at the west and east edges. The block's own share of static IR drop is 2.0%
at the top and 1.0% in each partition.

Test
----

Scan runs in mode ``shift`` with ``scan_en`` and ``test_mode`` at 1, the
three reset pins held high and every clock at 25 MHz. There are seven
chains, each from ``scan_in[k]`` to ``scan_out[k]``:

===== ============= =============================================== ===================================================
chain clock         flops                                           flops from
===== ============= =============================================== ===================================================
0-3   ``clk_core``  3,468 each                                      one partition each (``u_column0`` to ``u_column3``)
4     ``clk_core``  6,239                                           the top's core domain
5     ``clk_video`` 296                                             the top's video domain
6     ``clk_apb``   695                                             the top's APB domain
===== ============= =============================================== ===================================================

The chains are stitched on the placement of revision 1.1, so their order
can differ from release 1.0's, and test patterns must be made from this
revision's chain files. Each chain stays in one clock domain, so the clocks
may be pulsed together, and no chain inverts. A load takes as many shift
clocks as the longest chain has flops, 6,239 clocks or 249.56 us at
25 MHz. The lengths are those of 1.0, because gating added no flop.
``test_mode`` bypasses the reset synchronizers. The reset pins must be held
high while ``test_mode`` is 1, and their paths are not timed in that mode.

Each hand-off folder holds its level's chains, written by
``flow/lib/scan_chains.py`` from the netlist that was written with the
routed DEF: ``scan_chains.csv`` and ``scan_chains.rst`` give each chain's
ports, clock, length (the top's own flops and the partition's apart),
first and last flop, and ``scan_chains.txt`` lists every chain's flops in
shift order, scan-in side first, with the shift mode's pins in its header.
A partition's flop in the top's files is named by its instance, a slash
and its name inside the partition.
