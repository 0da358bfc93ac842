Constraints
===========

Each level is timed in two modes, ``func`` and ``shift``, with one SDC file
for each mode under ``constraints/mvc_top`` and ``constraints/mvc_column``.
Both modes of a level source the same ``environment.tcl`` (drivers, loads,
fanout and derates), and both modes of the top source ``crossings.tcl``.
Every port budget counts from the mean clock arrival at the level's
registers, through ``at_mean_arrival`` of the sign-off command, so clock
insertion delay is never part of a budget. This page derives the numbers
that the specification does not give and says why each exception is there.

Clocks and modes
----------------

The periods and uncertainties are the specification's (Clocks, modes and
resets). In ``shift`` every clock port carries 25 MHz:

========= ============ ================== ============ ================== ==========
clock     ``func``     setup uncertainty  ``shift``    setup uncertainty  hold
========= ============ ================== ============ ================== ==========
clk_core  8.695 ns     0.261 ns           40 ns        1.2 ns             0.050 ns
clk_video 13.468 ns    0.404 ns           40 ns        1.2 ns             0.050 ns
clk_apb   20.0 ns      0.600 ns           40 ns        1.2 ns             0.050 ns
========= ============ ================== ============ ================== ==========

The partition has only ``clk_core``. The test pins are held by case
analysis, because they never move while a mode lasts:

============ ======== ========= ===========================================================
port         ``func`` ``shift`` why
============ ======== ========= ===========================================================
scan_en      0        1         selects the scan input of every flop and opens every clock gate
test_mode    0        1         bypasses the reset synchronizers in the top
scan_in      0        timed     tied low on the board in functional operation
============ ======== ========= ===========================================================

On-chip variation is 5% on cells and nets (``set_timing_derate`` early 0.95,
late 1.05). The SRAM and the partition both come with slow, typical and fast
views, so no instance takes the 10% derate of a typical-only view.

Port budgets of the partition
-----------------------------

Every bus that crosses the partition edge goes flop to flop in one core
cycle, which leaves 8.695 - 0.261 = 8.434 ns for the path. The partition
registers every input on entry and drives every output from a register, so
its own share is short and local. The top's share holds up to 3.4 mm of
wiring, estimated at 2.5 ns, and we give the top the larger part of the
cycle because its side is the estimate.

The items below are at the slow corner with the 5% late derate. The flop
and gate delays come from the kit's Liberty with realistic loads, and the
wiring is the plan's estimate. An ideal chain of seven ``sg13g2_buf_8``
repeaters over 3.4 mm, with the flow's wire model (2.07 ohm and 0.173 fF per
um), computes to about 1.7 ns, so 2.5 ns keeps about 0.8 ns for detours and
uneven repeater spacing.

============================================= ================ ================
item                                          top to partition partition to top
============================================= ================ ================
launch flop, clock to output                  0.32 ns
top wiring with repeaters, up to 3.4 mm       2.50 ns          2.50 ns
OR merge of the four partitions (or4)                          0.34 ns
capture flop setup (scan flop)                                 0.36 ns
skew of the port registers against the mean   0.30 ns          0.30 ns
top needs                                     3.12 ns          3.50 ns
**top gets (input or output delay)**          **5.0 ns**       **5.0 ns**
partition gets, 8.434 - 5.0                   3.43 ns          3.43 ns
partition needs                               about 0.9 ns     about 1.3 ns
============================================= ================ ================

On the partition's side an input needs a buffer, a few hundred microns to
its entry register and the register's setup. An output needs the clock to
output of its register and up to 1.2 mm from the capture registers at the
write buffer's SRAM pins to the south edge. For example, a bit of
``lc_rd_data`` from column 0 must leave the partition's pin within 3.43 ns
of the mean clock edge. The top then has 5.0 ns to carry it about 3.4 mm
along the band to the merge register beside the compositor at the east end,
through the OR merge and into that register.

Three port groups take other budgets:

- ``vinN_*`` come straight from the top's stream pins through a port buffer
  in the 30 um strip. The partition's budget is the top's 3.5 ns plus 0.5 ns
  for that buffer and the skew, so 4.0 ns for the inputs and for
  ``vinN_tready``, which leaves 4.43 ns to the packers' input registers.
- ``rst_core_n`` comes from the core reset synchronizer in the top, whose
  output fans out to the four partitions and the top's own flops like a
  band bus (3.1 ns). We give it 4.0 ns, so that the partition keeps 4.43 ns
  for its own reset tree of about 3,500 flops and the recovery check, which
  need about 1.5 ns.
- ``scan_out`` is timed in ``func`` like the band outputs (5.0 ns), although
  nothing samples it there. An exception on it would match no path until
  the chain is stitched in layout.

================================================================ ================= ================
ports                                                            ``func`` budget   ``shift`` budget
================================================================ ================= ================
``vinN_tdata``, ``vinN_tvalid``, ``vinN_tlast``, ``vinN_tuser``  input 4.0 ns      input 15 ns
``vinN_tready``                                                  output 4.0 ns     output 15 ns
``rst_core_n``                                                   input 4.0 ns      input 15 ns
``cfg_frame_lines``, ``wb_*`` and ``lc_*`` inputs                input 5.0 ns      input 15 ns
``wb_*`` and ``lc_*`` outputs, ``vin_error``, ``scan_out``       output 5.0 ns     output 15 ns
``scan_in``                                                      held at 0         input 15 ns
================================================================ ================= ================

Minimum delays are 0 everywhere. In ``shift`` the tester drives and strobes
10 ns from the shift edge, and up to 5 ns of top wiring lies between the
west edge and the far column. These budgets stand in the partition's
sign-off configuration as its own port limits.

Port budgets of the top
-----------------------

The top applies the specification's budgets (Timing budgets) as given, each
on the clock of its interface: AXI4 and the stream ports on ``clk_core``,
``vout_*`` and ``ref_line`` on ``clk_video``, and APB on ``clk_apb``. Two
groups are the top's own:

- ``scan_out`` bits are timed in ``func`` against 2.0 ns on the clock of
  their chain (0 to 4 core, 5 video, 6 APB), for the same reason as in the
  partition. Chains 0 to 3 pass through a partition, whose 3.43 ns and
  2.5 ns of top wiring leave 2.5 ns of the core cycle.
- In ``shift`` every port takes 10 ns each way on the clock of its domain,
  which is what the tester gives.

Drivers and loads
-----------------

Every input is driven by a kit buffer and every output carries a load, so
that the slew at the pins is realistic. IHP sign-off allows drive 8 at most.
The loads are an input pin plus the wire to it, at 0.173 fF/um:

============================= ====================== ================================================
ports                         driver or load         derivation
============================= ====================== ================================================
top clocks                    ``sg13g2_buf_8``       last stage of the chip's clock tree
top inputs                    ``sg13g2_buf_4``       port buffer of the neighbouring block
top outputs                   40 fF                  ``sg13g2_buf_4`` input (3.5 fF) and 200 um
partition ``vinN_*`` inputs   ``sg13g2_buf_4``       the top's port buffer in the north strip
partition other inputs        ``sg13g2_buf_8``       last repeater of the top's band wiring
partition ``vinN_tready``     15 fF                  ``sg13g2_buf_4`` input (3.5 fF) and 60 um
partition other outputs       50 fF                  ``sg13g2_buf_8`` input (8.0 fF) and 240 um to the
                                                     first repeater in the top's band
============================= ====================== ================================================

The partition's drivers are left out when its timing views are written
(``TIMING_VIEWS`` set in the environment), because a view would count the
slow corner's driver into every arc at every corner. Both levels also set a
maximum fanout of 8, the kit's limit, which binds the clock trees too.
Transition limits come from Liberty, and the SRAM's input pins hold the
tightest of them (0.595 ns).

Resets
------

``rst_core_n``, ``rst_video_n`` and ``rst_apb_n`` are asynchronous at the
top. With ``test_mode`` at 0 each reaches only reset synchronizers
(``mvc_reset_sync``). The APB reset reaches its own domain's. The core and
video resets each reach three: their own domain's, one in the other of the
two, which carries the core reset to the FIFO read side and the video reset
to the core's read-side flush, and one in the APB domain, which resets the
status synchronizers and the copy ports' request stages. The SDC bounds
every path from the three pins at 8.0 ns and drops their hold check, as for
the crossings below.

In ``shift`` the synchronizers are bypassed, so each reset pin would drive
its flops directly, and the core and video resets would also reach the
flops of the other domain that they clear. The tester holds the three pins
high while it shifts, so the ``shift`` SDC sets them to 1 by case analysis
and no path from them is timed in that mode. The top's sign-off
configuration lists the three pins with the scheme ``reset`` for ``func``
alone.

Inside the partition ``rst_core_n`` is already synchronous to ``clk_core``
and is timed with the budget above, recovery and removal included.

Clock-domain crossings
----------------------

The three clocks are unrelated, and every signal that crosses between them
has one of the structures below. The last column gives the registers that
the top's sign-off configuration names for each crossing.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - crossing
     - direction
     - structure
     - source registers
   * - FIFO pointers
     - core and video
     - 5-bit Gray code, one ``mvc_sync`` a bit
     - ``u_ofifo.write_gray``, ``u_ofifo.read_gray``
   * - FIFO words
     - core to video
     - data, line-start flag and tag, read under the synchronized write pointer
     - ``u_ofifo.g_entry*``
   * - copy handshake
     - APB and core, APB and video
     - request, acknowledge, pending and grant, one ``mvc_sync`` each
     - ``u_regs.u_core_copy.*``, ``u_regs.u_video_copy.*``
   * - holding registers
     - APB to core and video
     - loaded into the copies under the synchronized grant
     - ``u_regs.hold_*``, ``u_regs.g_window*``
   * - line-start message
     - video to core
     - toggle through ``mvc_sync``, line number and raster size held beside it
     - ``u_timing.line_toggle``, ``u_timing.line_number``,
       ``u_timing.line_frame_lines``, ``u_timing.line_total_lines``
   * - status bits
     - core and video to APB
     - ``INPUT_VALID``, ``INPUT_ERRORS``, ``AXI_ERROR``, ``LOCKED``, one ``mvc_sync`` each
     - ``u_sched.input_valid``, ``u_sched.input_errors``, ``u_axi.axi_error``, ``u_timing.locked``
   * - underrun counts
     - core and video to APB
     - 16-bit Gray counts, one ``mvc_sync`` a bit
     - ``u_comp.underrun_gray``, ``u_ofifo.rd_underrun_gray``
   * - resets
     - pins to domains
     - ``mvc_reset_sync``, see above
     - the three reset pins

Every path between two clocks is bounded with ``set_max_delay 8.0
-ignore_clock_latency`` and has its hold check cut. 8.0 ns is just under the
core period, the shortest period at either end of any crossing. A Gray code
then moves at most one step while in flight, and held data settles well
before the synchronized select that reads it. The longest crossings run
from the east end of the band to the APB registers at the west end, about
3.9 mm, which fits with repeaters.

We bound the crossings by clock pair (into the core, into the video domain,
into the APB domain) and not by pin patterns. Two synchronizers in the RTL
take a signal of their own domain (``u_regs.u_hold_clear_sync`` takes the
APB domain's synchronized reset, ``u_sched.u_flush_sync`` the core-domain
flush), and a pattern on synchronizer pins would drop their hold checks too.
A clock pair covers every crossing whatever its registers are called, and
leaves paths inside a domain alone. The structure of each crossing is held to
its scheme by the ``[[crossing]]`` entries of the top's sign-off
configuration, which name the source registers. A renamed register leaves
its entry matching nothing, and sign-off then fails.

The same bounds apply in ``shift``, where the clocks run in phase. Hold
checks between the domains would otherwise ask for hold buffers on paths
that carry nothing while shifting.

Checks
------

The sign-off command's early run (lock, sdc, constrained and exceptions, in
both modes at the slow, typical and fast corners) passed on the partition's
synthesized netlist, on its placed layout with the scan chain stitched, and
on the top's synthesized netlist read with the partition's timing views. The
crossing check passed on the top's floorplan, with the partitions as
macros, and on a flat synthesis of the whole RTL: every listed crossing had
its scheme's structure and none was left unlisted. Slack, clock latencies,
the reference pins of the port budgets and the structure of the stitched
chains are judged only by a whole run on a routed layout, which has not
been made yet.
