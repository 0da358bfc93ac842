First whole sign-off of the partition
=====================================

The first whole sign-off run of ``mvc_column`` (run so-column-1, on
the routed partition of column-r6 and the RTL of commit ``87fc168``'s
parent, with the bench as it then stood in the working tree) passed 27
checks and failed two:

============ ======================================================================
check        result
============ ======================================================================
slack        pass: setup +0.967 ns (slow), hold +0.079 ns (fast), shift +20.7 ns
clocks       pass: latency 2.63 ns, skew 0.34 ns, port registers within 0.18 ns of
             their mean, clock slew 80 ps at typical
ir           pass: 0.067% on VSS, 0.064% on VDD, against 1.0% (supplies on the 36
             TopMetal1 pin shapes)
power        16.28 mW at typical on the workload, 5.25 mW of it in the SRAMs
drc, lvs     pass, with the SRAMs as the kit's black boxes
mutants      pass, with the bench's input-fault cases then being strengthened
gatesim      fail on every run, from seeds 1 and 2 and from all ones
record       error: runs/signoff.csv had no row yet
============ ======================================================================

The gate-level runs all stop at 4 ns on the top's merged-bus assertion. In
that check the partition is a netlist and the top is RTL, both started at
random. The top's reset synchronizers hold their random value until their
first clock edge, because a reset that is low from time 0 makes no edge, so
the assertion sees the partitions' random output registers before any reset
has acted. Gating each synchronizer's output with its pin cured it, but let
the raw reset reach every flop, which the reset-crossing check of the top
then rejected on 3,648 paths. We returned the synchronizers to their plain
form. The fix belongs to the bench's reset sequence, which must give every
reset a falling edge before the first clock edge.

The partition's power and drop come from the top's workload run through
``dut.u_column0``.
