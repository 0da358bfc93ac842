First synthesis and the read tracker's size
===========================================

The first synthesis of both levels (slow corner, registers kept by name,
clock gates from the RTL, no scan yet) counted:

============================ ============ ============ ===========
level                        planned      measured     registers
============================ ============ ============ ===========
``mvc_column``               14,000       10,507       3,468
``mvc_top``, 8 entries       16,000       21,383       6,861
``mvc_top``, 16 entries      16,000       21,914       6,957
``mvc_top``, 32 entries      16,000       22,929       7,149
============================ ============ ============ ===========

The top's figures leave out its four partition instances. The whole design
holds 63,411, 63,942 and 64,957 cells at 8, 16 and 32 entries, against the
72,000 planned. Flops make a third of each level. The partition came out
smaller than planned because its packers' queues and the write-buffer
select map onto few gates, and the top larger because the output FIFO (12
entries of 133 bits), the W FIFO and the window table's holding and core
copies are all flops.

``OUTSTANDING_READS`` moves only the top, by about 65 cells an entry. No
count brings the top near its plan, since 8 entries still leave it 34%
over. We therefore set the count to 32, which brings the whole design
nearest its planned 72,000 cells and rides out 7.2 us of DRAM read latency
instead of 3.5 us. The specification now carries the measured sizes as the
plan: 10,500 cells for the partition and 22,900 for the top.

The synthesis estimate of the layout met the 8.695 ns clock with 0.25 ns to
spare in the partition and with none at the top at 32 entries. Its latest
path at the top runs from the compositor's line register to the
scheduler's buffer choice, which placement must confirm.
