Partition outline and placement
===============================

The partition's outline comes from its first synthesis (3c7c2a7, the same
netlist as before it): 10,507 cells with 232,685 um2 of standard cells and
600,410 um2 in the four SRAMs, 833,094 um2 in all.

Outline
-------

We hold the requirement's two figures, 52% starting utilization and a
height of 1.9 times the width, and let the side gaps follow.

=============================== ================================================
figure                          derivation
=============================== ================================================
core area                       833,094 / 0.52 = 1,602,104 um2
core width                      sqrt(1,602,104 / 1.9) = 918.3, so 918.24 um
                                (1,913 sites of 0.48 um)
core height                     1,602,104 / 918.24 = 1,744.8, so 1,746.36 um
                                (462 rows of 3.78 um)
utilization, ratio              833,094 / 1,603,558 = 51.95%, 1.902
die                             938.40 x 1,769.04 um: 10.08 um on the sides and
                                11.34 um at the ends keep the cell grid on the
                                routing tracks
side gaps                       (918.24 - 784.48) / 2, so 66.72 um west and
                                67.04 um east
=============================== ================================================

The plan's 80 um side gaps would need a width of 944 um and give a ratio of
1.80 at 52%, so the gaps give way. With 66.7 um on each side, Metal2 and
Metal4 offer about 550 vertical tracks past the line cache pair, besides the
TopMetal1 tracks over the SRAMs.

Bands
-----

Each SRAM pair takes 191.34 + 99.72 + 191.34 = 482.40 um, a channel of 27
rows between the two. That leaves 781.56 um for the three logic bands. The
packers hold 3,048 of the partition's 3,468 flops, so they get the input
band: their share of the cell area (about 205,000 um2) at the placement
density of 0.62, over the 898 um of rows between the keep-outs, is 368 um.
The south band keeps the plan's 150 um for the boundary registers and the
420 signal pins, and the middle band takes the rest.

=========== =============== ==========================================
band        height (um)     holds
=========== =============== ==========================================
input       368.10          ``vin`` pins, packers
write buf.  482.40          SRAM in R0, channel, SRAM in MX
middle      262.26          buffer control, status
line cache  482.40          SRAM in R0, channel, SRAM in MX
south       151.20          boundary registers, every other pin
=========== =============== ==========================================

The bands add up to 1,746.36 um. The SRAMs sit on the row grid at x = 76.80
um and keep a 10 um keep-out. Pins go on Metal2 and Metal4.

Placement
---------

column-p2, on 3c7c2a7, from ``make ci-place``:

============================ =========== ===========
figure                       column-p1   column-p2
============================ =========== ===========
WNS ``clk_core`` (ns)        +0.889      +0.742
TNS (ns)                     0           0
utilization after repair     56.6%       57%
global route overflow        173 edges   80 edges
share of die above capacity  0.5%        1.7%
WNS on global route (ns)     +0.071      +0.221
============================ =========== ===========

column-p1 had its pins on Metal4 alone and the repair settings of the
first runs. column-p2 has pins on Metal2 and Metal4, keeps a fifth of the
slew limit in hand and repairs setup once (66 buffers). The tightest global
route area in both runs lies over the write buffer's SRAMs, near a pin
edge, where only Metal5 and TopMetal1 are free.

The worst paths of column-p2 are the SRAM reads into the line cache's
capture registers, on ideal clocks, before the SRAMs get their early clock
branch:

.. code-block:: text

   Startpoint: u_lcache.u_sram_high.u_macro
   Endpoint: u_lcache.rd_data[92]$_DFF_PN0_
                                        0.742   slack (MET)

The floorplan check passes on column-p2: core 918.24 x 1,746.36 um, ratio
1.90, utilization 56.5%, both pairs facing a 99.72 um channel, no cell in a
keep-out, every pin on its edge, one chain of 3,468 flops from ``scan_in``
to ``scan_out``, and ``scan_en`` reaching all 3,484 scan enables with at
most 8 loads a net. Equivalence with the RTL is proved on the placed
netlist.

The placed partition shows the packers filling the input band and spilling
into the write buffer's channel, while the middle band and the line cache's
channel stay sparse. The input band can grow at the middle band's expense
when the outline is frozen.

Not checked
-----------

- The SRAMs' ``A_DOUT`` pins carry a capacitance limit of 6.4e-14 pF in the
  kit's Liberty, which no wire meets, so repair reports 256 drivers over
  their limit. It reads as a limit in farads written in picofarad units. We
  take no action in the flow. Sign-off's electrical check will see it.
- Hold, clock tree and routing are not run yet.
