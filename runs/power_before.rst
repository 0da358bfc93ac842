Power before gating
===================

This record takes the ECO design's power apart unit by unit, as the starting
point for the next revision, which is to gate the clocks of registers that
load under an enable, enable the SRAMs only on an access and hold idle buses
still. Every figure comes from make-signoff-2's runs ``mvc_top_eco`` and
``mvc_column_eco`` at ``9d4464d`` (the ECO design on the updated kit), whose
power is computed at the typical corner (1.20 V, 25 C) with the activity of
the bench's workload run (``test=workload``). Sign-off gives 99.47 mW for
the chip: 33.50 mW in the top's own cells and 16.49 mW in each of the four
partitions. The SRAM figures rest on the macro's typical model alone and are
estimates.

The activity covers the whole workload run, 38,056 core cycles from time 0,
so the start-up before the bench's measured window is in it. The run is a
short raster (``3 output frames, 32 lines checked`` in its log), so
registers that load once a line or once a frame load more often here than
they would in a 2,160-line frame. The rates below belong to this run. The
partition's run carries the activity of column 0: its port figures are
those of ``u_column0``'s pins in the top's run (``lc_wr_en`` at 3.15457e+06
toggles/s and duty 0.05807 in both files). The other columns write about 2%
less (``lc_wr_en`` duty 0.0568).

How the tables were made
------------------------

The tables below were written by ``checks/power_units.py`` with ``make
check-power-units``, which runs::

   python3 checks/power_units.py \
     --liberty build/kit_update/platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
     --candidates 15 --group 'read tracker=^u_axi\.entry_' ... \
     --out build/power_units/units.rst build/signoff/mvc_top_eco build/signoff/mvc_column_eco

(the seven ``--group`` patterns stand in ``checks/power_units.mk``). It
reads each run's ``layout/final.v``, ``power/instances.tsv``,
``activity/activity.tcl`` and ``report.json``. It stops when a file is
missing, a line can't be parsed, a line's internal, switching and leakage
power don't add up to its total, or an instance is in only one of the
netlist and the power table. ``make test-check-power-units`` shows it
failing on a power table with a line cut short, on one with an SRAM's power
doubled, and on a run without its activity file.

The categories are those of sign-off. Clock cells are the buffers,
inverters and clock gates between a clock port and a clock pin, sequential
cells are the other flops, and the SRAMs and partitions are macros. A unit
is the first part of an instance's name. Cells that the flow added (repair
buffers, the ECO's ``and2`` gates) and the partition's logic, which
synthesis flattened without unit names, take the unit of the cells that
they feed, or failing that of the cells that feed them. At the top, the
rows ``u_column0`` to ``u_column3`` hold the top's cells that drive a
partition's pins. The clock tree is assigned by the flops it drives: each
clock buffer's and gate's power is shared among the flops and SRAM clock
pins below it. The clock table gives the same tree by clock domain.

A flop is *enable-loaded* when its D input holds Q under a condition on one
net of its D cone, or on two nets together. The cone is taken back from D
through at most three logic cells (buffers and inverters don't count), and
one cell nearer when it has more than 16 leaves. It is evaluated as a truth
table from the kit's cell functions, and the rule asks whether, with the
condition met, D equals Q for every value of the other leaves. This finds
the ``a22oi`` hold multiplexer of the frozen design, the ``a21oi`` and
``and2`` that replaced it in the ECO, ``mux2`` and ``o21ai`` forms, and also
counters, pointers and set/clear flags that hold while their inputs are
idle. Q itself can't be the condition, so a register that holds because of
its own value (a saturating counter) is not counted. A flop is *gated* when
its clock pin is reached from a clock gate's output through buffers.

The *load rate* is the share of cycles in which the hold condition is not
met, taken from the duty of the hold net in ``activity.tcl``. The
simulation has no delays, so the share of time that a net is high is the
share of cycles of the flop's own clock (115 MHz, 74.25 MHz or 50 MHz). For a condition on two nets it is the sum of their two
shares, an upper bound. Of the conditions found, the one that the workload
meets most often is used. A register loads when any of its bits does, so
every bit takes the highest rate among its register's bits (a counter's
upper bits would otherwise show only their carry). We used the duty rather
than the Q toggle rate because a register that loads the value it holds
still draws its clock. The Q toggle rate is listed as a lower bound, and
no flop toggles more often than its hold net allows.

The rule was checked twice. Synthesis names each flop after its cell type,
and ``$_DFFE_`` marks an enable that was mapped to a hold multiplexer. At
the top the rule finds 1,966 of the 1,991 flops of that type. It misses
``u_sched.slot_wait`` (16 flops, counters that hold at zero) and
``u_timing.edge_gap`` (5, saturating at 1023), both held by their own
value, and 4 bits of ``u_regs.apb_prdata``, whose select lies beyond the
cut. In the partition it finds all 816. It also finds 391 plain-typed flops
at the top and 132 in the partition: counters, pointers, state and
set/clear flags such as ``u_axi.write_count`` and the packers' ``busy``.
Then 30 register groups drawn at random (20 at the top and 10 in the
partition, 581 flops in all, an array of registers or the four packers
counting once) were read against the RTL: synchronizers and
registers loaded in every cycle, gated registers, enable registers,
counters and set/clear flags. The rule agreed on all 581 flops. A first
version, which did not cut large cones, missed 2 bits of
``u_sched.line_row[5]``, whose cone had 17 leaves.

Units
-----

mvc_top_eco:

=======================  =====  =============  =====  =========  =============  =============  ========  ================  =======
Unit                     Flops  Enable-loaded  Gated  Load rate  Q toggle rate  Sequential mW  Clock mW  Combinational mW  SRAM mW
=======================  =====  =============  =====  =========  =============  =============  ========  ================  =======
u_axi                    2225   484            1726   0.019      0.006          5.04           2.00      1.00
u_column0                0      0              0                                               0.06      0.32
u_column1                0      0              0                                               0.05      0.52
u_column2                0      0              0                                               0.10      0.30
u_column3                0      0              0                                               0.04      0.31
u_comp                   829    81             488    0.110      0.016          1.86           0.87      0.11
u_flush_sync             2      0              0                                0.01           0.00      0.00
u_ofifo                  1666   31             1596   0.136      0.064          1.66           0.78      1.27
u_regs                   707    550            0      0.004      0.000          1.54           0.98      0.00
u_reset_sync_apb         2      0              0                                0.00           0.01      0.00
u_reset_sync_core        2      0              0                                0.01           0.00      0.00
u_reset_sync_core_video  2      0              0                                0.01           0.02      0.00
u_reset_sync_flush       2      0              0                                0.01           0.00      0.00
u_reset_sync_video       2      0              0                                0.01           0.02      0.00
u_sched                  1296   1168           0      0.023      0.005          5.95           3.13      0.17
u_timing                 239    43             43     0.253      0.023          0.68           0.43      0.18
glue                     256    0              0                                1.71           0.76      1.58
total                    7230   2357           3853   0.027      0.005          18.48          9.26      5.75
=======================  =====  =============  =====  =========  =============  =============  ========  ================  =======

mvc_column_eco (one partition):

=========  =====  =============  =====  =========  =============  =============  ========  ================  =======
Unit       Flops  Enable-loaded  Gated  Load rate  Q toggle rate  Sequential mW  Clock mW  Combinational mW  SRAM mW
=========  =====  =============  =====  =========  =============  =============  ========  ================  =======
u_lcache   268    128            0      0.058      0.029          1.32           0.83      0.12              1.83
u_packer0  762    205            552    0.094      0.020          0.99           0.64      0.15
u_packer1  762    205            552    0.089      0.020          0.99           0.67      0.15
u_packer2  762    205            552    0.088      0.020          0.99           0.62      0.14
u_packer3  762    205            552    0.092      0.021          1.00           0.65      0.16
u_wbuf     142    0              0                                0.84           0.49      0.41              3.42
glue       10     0              0                                0.05           0.03      0.00
total      3468   948            2208   0.086      0.022          6.17           3.93      1.14              5.25
=========  =====  =============  =====  =========  =============  =============  ========  ================  =======

The sums equal sign-off's figures to the rounding of 0.005 mW, which the
script checks:

.. code-block:: text

   mvc_top_eco
     instances.tsv, all but macros: 33.496 mW against 33.496 mW, equal
     clock: 9.263 mW against 9.263 mW, equal
     sequential: 18.478 mW against 18.478 mW, equal
     combinational: 5.755 mW against 5.755 mW, equal
     sum of the unit rows: 33.496 mW against 33.496 mW, equal
     placed partitions: 65.975 mW against 65.975 mW, equal
   mvc_column_eco
     instances.tsv, all but macros: 11.246 mW against 11.246 mW, equal
     clock: 3.933 mW against 3.933 mW, equal
     sequential: 6.169 mW against 6.169 mW, equal
     combinational: 1.144 mW against 1.144 mW, equal
     sum of the unit rows: 16.494 mW against 16.494 mW, equal
     SRAM macros: 5.248 mW against 5.248 mW, equal

In ``mvc_top_eco`` the clock and the flops draw 27.74 mW of the top's
33.50 mW. Of its 7,230 flops, 3,853 (53%) are behind the 30 clock gates,
and 2,357 (33% of all, 70% of the 3,377 that are not gated) are
enable-loaded, with a mean load rate of 0.027. Half of those are in the
scheduler, where 1,168 of 1,296 flops are enable-loaded and none is gated,
and the flops and their clock draw 9.08 mW. In ``mvc_column_eco`` the clock
and the flops draw 10.10 mW of 16.49 mW. The gates cover the packers' queue entries
(2,208 flops, 64%), and 948 of the 1,260 other flops (75%) are
enable-loaded, with a mean load rate of 0.086. The frozen partition's 2,436
``a22oi`` cells are not a count of hold multiplexers. With the same rule on
``mvc_column``, 790 of them drive the D input of an enable-loaded flop,
400 build the words that the gated queue entries store, and 1,246 are
elsewhere, 1,041 of those in the multiplexer that takes one of the sixteen
queue entries to the write buffer's SRAM.

Clock tree and gates
--------------------

mvc_top_eco:

=========  ======  =====  =====  =======  =====  ==========  ========  ============  ==========  ========================
Clock      MHz     Flops  Gated  Buffers  Gates  Buffers mW  Gates mW  Idle flop uW  Idle flops  Leaf buffers per flop uW
=========  ======  =====  =====  =======  =====  ==========  ========  ============  ==========  ========================
clk_apb    50.00   695    0      117      0      0.81                  2.16          441         0.78
clk_core   114.99  6239   3810   1368     29     7.54        0.07      4.93          636         1.38
clk_video  74.25   296    43     95       1      0.84        0.00      3.21          18          1.16
=========  ======  =====  =====  =======  =====  ==========  ========  ============  ==========  ========================

mvc_column_eco:

========  ======  =====  =====  =======  =====  ==========  ========  ============  ==========  ========================
Clock     MHz     Flops  Gated  Buffers  Gates  Buffers mW  Gates mW  Idle flop uW  Idle flops  Leaf buffers per flop uW
========  ======  =====  =====  =======  =====  ==========  ========  ============  ==========  ========================
clk_core  114.99  3468   2208   830      16     3.90        0.03      4.94          182         1.57
========  ======  =====  =====  =======  =====  ==========  ========  ============  ==========  ========================

The frequencies are half the clock ports' toggle densities in the
activity. *Idle flop* is the median power of the ungated
``sg13g2_sdfrbpq_1`` flops whose Q never toggles in the run, which is what
a flop costs when it only takes its clock. The gates in place and the share
of cycles in which they are enabled (the duty of their ``GATE`` pin):

mvc_top_eco:

================================  =====  =====  =======
Clock gate                        Gates  Flops  Enabled
================================  =====  =====  =======
u_axi.g_r_entry[*].u_gate.u_cell  2      272    0.114
u_axi.g_w_entry[*].u_gate.u_cell  8      1032   0.053
u_axi.u_ar_out_gate.u_cell        1      45     0.016
u_axi.u_ar_skid_gate.u_cell       1      38     0.000
u_axi.u_aw_out_gate.u_cell        1      45     0.028
u_axi.u_aw_skid_gate.u_cell       1      37     0.000
u_axi.u_lc_data_gate.u_cell       1      128    0.228
u_axi.u_w_out_gate.u_cell         1      129    0.422
u_comp.u_copy_gate.u_cell         1      488    0.000
u_ofifo.g_entry[*].u_gate.u_cell  12     1596   0.034
u_timing.u_copy_gate.u_cell       1      43     0.000
================================  =====  =====  =======

mvc_column_eco:

========================================  =====  =====  =======
Clock gate                                Gates  Flops  Enabled
========================================  =====  =====  =======
u_packer0.g_entry[*].u_clock_gate.u_cell  4      552    0.006
u_packer1.g_entry[*].u_clock_gate.u_cell  4      552    0.006
u_packer2.g_entry[*].u_clock_gate.u_cell  4      552    0.006
u_packer3.g_entry[*].u_clock_gate.u_cell  4      552    0.007
========================================  =====  =====  =======

So the output FIFO's entries and the packers' queue entries (the packed
words) are gated already. The registers that build the packers' words
(``assembly``) are not.

SRAMs
-----

Each partition's four SRAMs draw 5.25 mW in ``mvc_column_eco``, a third of
its power:

============================  ====  =======  =====  =================  ===============  ===============
SRAM                          mW    Enabled  Write  Enabled, no write  Address toggles  Data-in toggles
============================  ====  =======  =====  =================  ===============  ===============
u_lcache.u_sram_high.u_macro  0.91  0.109    0.058  0.051              0.030            0.029
u_lcache.u_sram_low.u_macro   0.91  0.109    0.058  0.051              0.030            0.029
u_wbuf.u_sram_high.u_macro    1.71  0.209    0.105  0.104              0.091            0.090
u_wbuf.u_sram_low.u_macro     1.71  0.209    0.105  0.104              0.091            0.090
============================  ====  =======  =====  =================  ===============  ===============

*Enabled* and *Write* are the duties of ``A_MEN`` and ``A_WEN``, and the
toggles are counted per bit and cycle. The SRAMs are already enabled only on an
access. The line cache's enable duty, 0.109045, is the sum of the port's
write and read requests, and the write buffer's, 0.208737, is the sum of
its write slots and reads:

.. code-block:: text

   set "::so::activity(lc_rd_en)" {6.42094e+06 0.0510011}
   set "::so::activity(lc_wr_en)" {3.15457e+06 0.05807}
   set "::so::activity(wb_rd_en)" {4.333e+06 0.103843}
   set "::so::activity(wb_wr_slot)" {1.8873e+07 0.104894}
   set "::so::activity(u_lcache.u_sram_low.u_macro.A_MEN)" {5.60511e+06 0.109045}
   set "::so::activity(u_wbuf.u_sram_low.u_macro.A_MEN)" {1.77248e+07 0.208737}

The macro's typical model charges 80.0 pJ at ``A_CLK`` for a write, 68.9
pJ for a read and 0.35 pJ for an idle cycle, so nearly all of the SRAM
power is in the accesses themselves, and tighter enables would save little.

Buses
-----

The line caches' write data is one bus to every partition
(``u_axi.lc_wr_data``), loaded on every R beat for any column. At each
partition's pins it toggles 0.114 times per bit and cycle, while column 0
writes its line cache in 0.058 of the cycles. The top's cells that drive
the partitions' pins draw:

=============  =====  =====
Partition pin  Cells  mW
=============  =====  =====
lc_wr_data     585    1.132
vin3_tdata     198    0.069
vin2_tdata     190    0.065
vin0_tdata     182    0.062
vin1_tdata     186    0.060
lc_addr        34     0.014
wb_rd_addr     33     0.014
=============  =====  =====

(the four partitions together, from ``mvc_top_eco``). Inside each
partition the bus also reaches the input buffers and the hold multiplexers
of ``u_lcache.write_data``. The partitions' read data is held at zero
between reads (``wb_rd_data`` duty 0.052 and 0.061 toggles per bit and
cycle, ``lc_rd_data`` 0.026 and 0.039). At the top the merge registers
``wb_merged`` and ``lc_merged`` (the 256 flops of the glue row) load that
data in every cycle and draw 1.71 mW of sequential power. The video inputs
toggle as the testbench drives them.

Candidates
----------

Register groups by the power that gating could save, from the same
command. A partition's row counts once for each of its four placements in
the last column. Named groups gather the registers that the RTL keeps
together (the patterns are in ``checks/power_units.mk``). The other rows are
arrays of one register.

==============  ==============================  =====  =============  =====  =========  =============  ===================  =====  =========  ======  ==============
Level           Registers                       Flops  Enable-loaded  Gated  Load rate  Q toggle rate  Clock+sequential mW  Gates  Saving mW  Copies  Chip saving mW
==============  ==============================  =====  =============  =====  =========  =============  ===================  =====  =========  ======  ==============
mvc_column_eco  u_packer*.assembly              448    448            0      0.026      0.013          2.967                4      2.797      4       11.190
mvc_column_eco  u_lcache.write_data             128    128            0      0.058      0.029          0.897                1      0.779      4       3.114
mvc_top_eco     slot table                      384    384            0      0.002      0.000          2.720                81     2.206      1       2.206
mvc_top_eco     read tracker                    384    384            0      0.004      0.001          2.504                129    2.100      1       2.100
mvc_column_eco  u_packer*.hold_pixel            72     72             0      0.000      0.000          0.527                4      0.449      4       1.798
mvc_top_eco     input burst and frame counters  288    288            0      0.002      0.000          1.971                49     1.713      1       1.713
mvc_column_eco  u_packer*.input_pixel           72     72             0      0.210      0.093          0.501                4      0.346      4       1.386
mvc_top_eco     window table                    464    464            0      0.001      0.000          1.560                48     1.253      1       1.253
mvc_column_eco  u_packer*.lines                 40     40             0      0.000      0.000          0.302                4      0.261      4       1.046
mvc_column_eco  u_packer*.line                  40     40             0      0.000      0.000          0.287                4      0.257      4       1.027
mvc_column_eco  u_packer*.word                  28     28             0      0.052      0.007          0.182                4      0.163      4       0.651
mvc_top_eco     triple buffers                  112    112            0      0.000      0.000          0.751                49     0.584      1       0.584
mvc_top_eco     u_axi.write_count[*]            80     80             0      0.004      0.001          0.585                16     0.479      1       0.479
mvc_column_eco  u_packer*.line_ends             12     12             0      0.000      0.000          0.088                4      0.069      4       0.277
mvc_column_eco  u_packer*.skip_burst            12     12             0      0.000      0.000          0.086                4      0.068      4       0.272
==============  ==============================  =====  =============  =====  =========  =============  ===================  =====  =========  ======  ==============

*Clock+sequential* is what the group draws now: its flops and their share
of the clock tree. *Saving* is an estimate of what ideal gating would
recover, taking the hold condition itself as the gate's enable. For each
enable-loaded flop that is not yet gated it is (1 - load rate) times the
idle flop power of its clock domain plus its share of the leaf clock
buffers, and the group is charged one gate per register at the mean power
of the level's gates in place (2.3 uW at the top, 1.8 uW in the partition).
It assumes that the leaf buffers below a new gate switch only in load
cycles. It leaves out the tree above the new gates, the hold multiplexers
that gating makes unneeded, and any cost in timing or area.

On that basis ideal gating recovers 11.42 mW of the top's 27.74 mW of
clock and flop power (487 new gates) and 5.45 mW of each partition's 10.10
mW (69 new gates), 33.21 mW of the chip's 99.47 mW with all four
placements. The packers' assembly registers alone are a third of that.

What was not checked
--------------------

No gated netlist was built and no power was computed again, so every
saving above is an estimate. A register counts as one gate, so the seven
slots of a packer's ``assembly`` count as one, and so do the 32 one-bit
entries of ``u_axi.entry_busy``. The same script on the frozen runs
(``mvc_top`` and ``mvc_column`` of make-signoff-2) also adds up to
sign-off's figures (32.661 mW and 16.276 mW), but gives the top a mean
load rate of 0.039 against 0.027 here. Nearly all of that is
``u_regs.apb_prdata``. In the frozen netlist one of its bits has only a
hold condition that is met in almost no cycle, so the whole register counts
as loading in every cycle. The second decimal of the mean load rates is
therefore soft. The top's saving is 11.33 mW there against 11.42 mW here.
