Scan chain order
================

The chains are stitched by location after the first global placement, in a
serpentine through vertical strips. In the first runs the top's core chain
(5,970 flops) was 1,240,000 um long, with hops of up to 3,367 um, and the
top's half-perimeter wire length rose from 4.4 m after global placement to
10.0 m once the chains were in.

Two faults lay in the ordering. The sort applied the strip last but as the
minor key, so the chain went up the band by height and crossed the whole
band at every step. And the strip count was fixed (16 at the top), while the
best width depends on the flops' density. We now sort by strip first and
take the strip width as sqrt(3 x area / flops), which balances the hops
across a strip (a third of its width on average) against the runs along
it. The count is rounded to an even number, so a chain ends on the side
where it began.

=========================== =========== ===========
top core chain              before      after
=========================== =========== ===========
length (um)                 1,240,000   113,400
longest hop (um)            3,367       676
=========================== =========== ===========

Both were measured on the same placed top, with the 302 um band. The floorplan
check walks each chain from its input to its output port through the
buffers and inverter pairs that repair puts on it, and fails a chain that
forks, loops, inverts, mixes clocks or ends on a synchronizer's first flop.
