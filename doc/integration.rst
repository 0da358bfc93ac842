Integration notes
=================

These notes are for the chip team that places ``mvc_top`` in a die. The
ports and registers are in :doc:`interface`, the behaviour in
:doc:`specification`.

Hand-off views
--------------

``make handoff`` builds the views of both levels under ``build/handoff``
from a clean checkout, with a ``SHA256SUMS`` file:

============== ==============================================================
level          views
============== ==============================================================
``mvc_top``    GDS (the partitions merged in), netlist, SPEF, and the SDC of
               ``func`` and ``shift`` with the files they source
``mvc_column`` GDS, netlist, SPEF, the SDC of each mode, the abstract LEF and
               a Liberty timing model for the slow, typical and fast corners
============== ==============================================================

The partition is already inside the top's GDS and netlist, so the chip
needs only the top's views, and the partition's serve a reader who times a
path inside it. The top's netlist instantiates ``mvc_column`` four times, so
a flat netlist takes the partition's netlist beside it. The SPEF files come
from the flow's nominal extraction. Sign-off scales their capacitance by
1.12 at the slow corner and 0.88 at the fast one. The SDC files source the
sign-off command's port-budget helper (``/opt/signoff/sdc.tcl``), which
must be installed where they are read.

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

The die is 3853.92 x 2207.52 um, and each partition 938.40 x 1769.04 um. The stream inputs sit on the north edge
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
