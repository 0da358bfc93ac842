Integration notes
=================

These notes are for the chip team that places ``mvc_top`` in a die. The
ports and registers are in :doc:`interface`, the behaviour in
:doc:`specification`.

Hand-off views
--------------

The block is handed over twice: the frozen design, signed off at both
levels on the kit as installed, and the ECO design on the updated kit that
bans the delay cells and the wide AOI cells and raises wire capacitance (see
:doc:`kit_update`). The ECO partition is signed off on the updated kit; the
ECO top is not: its sign-off run ends OPEN on the rtl check, whose report
stands as a fault of the check with the project's own proof in its place
(the README's open items). Use the ECO views on a chip built with the updated kit,
and the frozen views only with the original one. ``make handoff`` builds both
under ``build/handoff`` from a clean checkout, with a ``SHA256SUMS`` file:

===================== ======================================================== =========
folder                views                                                    kit
===================== ======================================================== =========
``frozen/mvc_top``    GDS (the frozen partitions merged in), netlist, SPEF of  installed
                      the slow, typical and fast corners, the SDC of ``func``
                      and ``shift`` with the files they source
``frozen/mvc_column`` the same, and the abstract LEF and a Liberty timing      installed
                      model for each corner
``eco/mvc_top``       the same views as ``frozen/mvc_top``, with the ECO       updated
                      partitions merged in, and ``changes.csv``
``eco/mvc_column``    the same views as ``frozen/mvc_column``, and             updated
                      ``changes.csv``
===================== ======================================================== =========

The partition is already inside the top's GDS and netlist, so the chip
needs only the top's views, and the partition's serve a reader who times a
path inside it. The top's netlist instantiates ``mvc_column`` four times, so
a flat netlist takes the partition's netlist of the same database beside
it. A frozen top must never be mixed with an ECO partition. The ECO partition keeps
the frozen outline and every pin, so its LEF differs from the frozen one
only in its obstructions, and its Liberty models are characterized on the
updated kit.

The SPEF files come from the flow's extraction, with capacitance scaled by
1.12 for the slow corner and 0.88 for the fast one, as sign-off does. The
ECO's extraction uses the updated rules. The SDC files are the same for
both databases. They source the sign-off command's port-budget helper
(``/opt/signoff/sdc.tcl``), which must be installed where they are read.

``changes.csv`` lists every standard cell that the ECO added, removed,
resized or moved, with its cell type and place before and after, written by
``checks/eco_changes.py`` from the frozen and the ECO DEF. Fill cells are
left out. A cell that was resized in place keeps its name and location.

Clocks and resets
-----------------

The three clocks are unrelated and enter on three sides: ``clk_core`` at the
south middle next to the AXI4 pins, ``clk_video`` on the east, ``clk_apb``
on the west. Time them as asynchronous groups at the chip level. Every
crossing inside the block has its own synchronizer or Gray code and is
bounded in the block's SDC.

Each reset pin may be driven at any time, asynchronously. A domain is held
for as long as its pin is low, and leaves reset two clock edges after the
pin rises.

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
reads 0 before relying on the new values.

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

Scan runs in mode ``shift`` with ``scan_en`` and ``test_mode`` at 1 and
every clock at 25 MHz. There are seven chains: ``scan_in[0]`` to
``scan_in[3]`` run through the four partitions, ``scan_in[4]`` through the
top's core domain, ``scan_in[5]`` the video domain and ``scan_in[6]`` the
APB domain. Each chain stays in one clock domain, so the clocks may be
pulsed together. ``test_mode`` bypasses the reset synchronizers, so the
reset pins control the flops directly during capture.
