Power recovery of 1.1
=====================

Release 1.0's ECO design takes 99.47 mW on the bench's workload run, and
revision 1.1 must take at most 80 mW on the same run, with every other
target of 1.0 held. The power record of 1.0 showed why: most registers load
through a hold multiplexer under an enable and are clocked every cycle, so
flip-flops and clock trees took about 68 mW. We gated the clocks of those
registers through ``mvc_clock_gate`` and rebuilt both levels from RTL on the
updated kit. The target was met at the first attempt, and the later runs
below are what it took to sign the gated design off with 1.0's pins.

What was gated
--------------

Each gate is the kit's latch-based clock gate, transparent in shift, and
opens exactly in the cycles in which its registers loaded before, so every
register holds the same value in every cycle.

================================ ===================================== ===== =====
unit                             registers                             flops gates
================================ ===================================== ===== =====
packers (each of four)           assembly slots, input and hold        168   11
                                 pixels, line count, frame height
line cache                       write data                            128   1
AXI4 master                      read tracker entries, write counters  464   33
scheduler                        slot table, per-input counters        672   48
APB registers                    window table, background              488   17
================================ ===================================== ===== =====

The scheduler's line-start and prefetch window registers (135 flops, two
gates) were gated too, and then clocked freely again, as described below.
The SRAMs were already enabled only on an access. The bus from the AXI4
master to the four partitions' line caches stays one bus, as the
specification draws it.

Runs
----

Power is sign-off's ``power_mw`` at the typical corner with the workload
run's activity, each partition counted at its own run and four times in
the whole design. Timing is sign-off's at the slow (setup) and fast (hold)
corners.

=============== ================================ ============= ============ ========== ==========================
run             state                            partition     top, own     whole      verdict
                                                 (mW)          (mW)         design
                                                                            (mW)
=============== ================================ ============= ============ ========== ==========================
1.0 ECO         make-signoff-2                   16.49         33.50        99.47      PASS / OPEN (rtl)
p11-1           gated RTL of 842bf9d, 1.0's      12.489        26.058       76.01      setup +0.527 / +0.148 ns,
                flow on the updated kit, pins                                          hold +0.076 / +0.058 ns;
                placed anew                                                            pins moved, not judged
p11-2           flow on the updated kit, pins    not run       not run      not run    partition FAIL: gatesim,
                from 1.0's view (b89949b)                                              slack, clocks
p11-3           gates open in reset, kit's via   12.308        not run      not run    partition: all pass but
                resistances, partition closure                                         record, mutants open;
                (006b5b1)                                                              top closure -0.121 ns
p11-4           window registers ungated         not run       not run      not run    top closure -0.128 ns
                (39c1a67)
p11-5           routed repair on the slow        12.315        not run      not run    partition: all pass but
                corner's wires (342e150)                                               record, mutants open;
                                                                                       top setup -0.035 ns
p11-6           useful skew in the top's         12.315        27.109       76.369     top: all pass but levels
                closure (dc16da3), p11-5's                                             (partition not PASS)
                partition                                                              and record
make-signoff-4  clean checkout of 8ce995a,       12.315        27.109       76.369     partition OPEN (mutants),
                ``--record``                                                           top OPEN (levels); flat
                                                                                       check FAIL (u_column1's
                                                                                       clock +0.575 ns)
p11-7           late partitions' clock paths     12.315        not run      not run    top setup +0.193 ns, hold
                upsized, resized cells                                                 +0.056 ns; flat check
                rerouted (f4de922)                                                     PASS
make-signoff-5  clean checkout of 4e9cca0,       12.314        26.490       75.748     partition OPEN (mutants),
                ``--record``                                                           top OPEN (levels); own
                                                                                       checks and bad inputs
                                                                                       pass
=============== ================================ ============= ============ ========== ==========================

p11-1 built the gated RTL with release 1.0's flow, reading the updated kit
from a copy of the flow's platform. Its power already met the target, at
12.489 mW a partition (clock 2.818, sequential 3.297, combinational 1.126,
SRAM 5.248) and 26.058 mW in the top's own cells (clock 7.88, sequential
11.718, combinational 6.46). Its floorplan placed the pins anew, so it kept
neither 1.0's pins nor their order.

p11-2 took every signal pin from the view of 1.0's layouts. Sign-off's
frozen check then passed at both levels, but the partition's whole run
failed three checks. Gate-level simulation failed all 22 runs from one of
its random starts, and the RTL failed the same way from that start in
two-state simulation:

.. code-block:: text

   BENCH FAIL at 2179 ns: AW: input 4 burst at 0x020e1500 before its data was taken

The registers behind the new gates saw no clock edge while the reset was
held, so a simulation that applies an asynchronous reset only on its edge
left them at their start values when the synchronized reset began low.
Each new gate now also opens while its reset is asserted (9613847). On the
RTL, ten bench runs from ten random starts and from all ones failed 21 of
111 before and passed 111 of 111 after.

The same run missed setup by 0.049 ns on an SRAM data path and found a
clock pin at 159.6 ps against 150 ps at the typical corner, where the flow
saw 0.435 ns to spare and 120 ps at the slow corner. The platform's wire
settings write 2 ohm for each via into the database, and extraction reads
them there, while the technology LEF and sign-off give 20 ohm. With the
LEF's values the flow read the clock pin at 197 ps at the slow corner, as
sign-off does. The flow now keeps the LEF's cut resistances, and the
partition's route stage ends with a closure on sign-off's scaled
parasitics that also upsizes clock buffers (006b5b1).

In p11-3 the partition passed every check but ``record``, whose figures
are those of 1.0 until a ``--record`` run, and ``mutants``, which stays
open in ``signoff/pending``. The top's closure missed setup by 0.121 ns on
11 paths from the gated window registers into ``u_sched.buffer_write``.
The gate put those registers' clock 0.88 ns behind the free clock of the
registers they feed, on the paths that were already the top's worst in
1.0, so the window registers are clocked freely again (39c1a67).

In p11-4 the top's closure still missed by 0.128 ns on 35 endpoints, now
behind long wires on weak drivers (a nor4_2 into 98 fF with 1.3 ns of
slew), which lost up to 0.27 ns to the slow corner's 12% more capacitance
that the routed repair did not see. The routed repair now extracts with the
slow corner's rules, and hold is repaired again on each corner's own
parasitics afterwards (342e150). In p11-5 sign-off passed the partition
with setup +0.328 ns and missed the top's setup by 0.035 ns on one path
from ``u_sched.window_active`` into ``u_sched.buffer_write``:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.034804 ns (at least 0),
     u_sched.window_active[1]$_DFFE_PN0P_/Q to u_sched.buffer_write[11][1]$_DFFE_PN0P_/D

The paths out of ``buffer_write`` have about 6 ns in hand, so the top's
closure now delays the clock of a register that misses setup by up to
three buffers, where its outgoing paths keep 1 ns and its input keeps
0.1 ns of hold (dc16da3). Five buffers went in. In p11-6 the top passed
every check but ``record`` and ``levels``, which stays open while the
partition's run is open on its mutants, with setup +0.174 ns, hold
+0.057 ns and 76.369 mW for the whole design.

make-signoff-4, the first clean-checkout run of 1.1, reproduced p11-6 to
the digit and ended OPEN at both levels as expected, but the project's own
flat check failed. The top's tree had left ``u_column1``'s clock pin 0.73 ns
behind the other partitions', behind ``sg13g2_buf_4`` cells on long wires:

.. code-block:: text

   func_slow: level u_column1  flops +0.575 ns from the top's mean, limit 0.300: missed

The closure could only delay an early partition, so it now upsizes every
buffer on the clock path of a late one before balancing the others, and an
ECO's touched nets now include those of resized cells (f4de922). The
partition's layout changed slightly with the second part, and the top's
tree with it: in p11-7 no partition was late, so the new step did not act,
and the flat check passed with the partitions' flops between -0.146 and
+0.020 ns of the top's mean at the slow corner.

make-signoff-5, from a clean checkout of ``4e9cca0`` on an empty build
folder, ended with exit 0 in 55 minutes. Both levels give SIGNOFF OPEN, the
partition on its mutants alone and the top on ``levels`` alone, and every
own check and bad input passed:

.. code-block:: text

   SIGNOFF OPEN mvc_column (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record
   SIGNOFF OPEN mvc_top (not signed off): 31 passed; open: levels; not applicable: rebuilt, record

The partition takes 12.314 mW (clock 2.610, sequential 3.331,
combinational 1.125, SRAM 5.248), the top's own cells 26.490 mW (clock
8.059, sequential 12.342, combinational 6.089), and the whole design
75.748 mW, 24% below 1.0's ECO design. The full-raster workload
(``make raster``, raster-2) ran on the RTL of ``39c1a67``, the last change
to ``rtl/``, and passed with the figures of raster-1: no underrun or input
stall, 2160 lines, AXI4 read and write use of 54.1% and 54.0%.

What is left
------------

The partition's mutant score was 80% (24 of 30) with the locked bench,
below the 85% limit, with two new survivors. It stood in ``signoff/pending``
until a bench of the partition at its own ports was added beside the
locked one. make-signoff-6 then signed off both levels on the same
layouts (see the record of release 1.1).
