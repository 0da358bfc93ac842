Workload on the full raster
===========================

The bench's sustained workload normally runs a 20-line raster, where the
four blank lines in twenty pull the AXI4 use down to 45% against the 54%
of the whole 3840x2160p60 raster. Run raster-1 ran the same workload once
on the whole raster, on the frozen RTL, to measure the requirement's
throughput figure (about 55% of each AXI4 channel with all sixteen inputs
live) at its real size.

Run
---

``make raster`` at ``afa11e7``: the RTL frozen at ``27765f2``, the bench of
``16a899a``, the simulator in its event mode on 3 threads. The geometry is
set by plusargs (``+test=workload +frame_lines=540 +vblank_lines=90
+watchdog_us=60000``) and the registers' reset values:

=============================== ===============================================
item                            value
=============================== ===============================================
``FRAME_LINES``                 540, so 2160 active output lines
``VBLANK_LINES``                90, so 2250 lines a frame (16.67 ms)
output line                     550 beats of 8 pixels (4400 pixel times), 480
                                active, on the 74.25 MHz video clock
core clock                      8.695 ns (115 MHz)
inputs                          sixteen at 960x540, 1100 pixel times a line at
                                37.125 MHz, 540 active and 22 or 23 blank
                                lines in turn (60 frames/s)
DRAM read latency               7.0 us (+/- 0.15 us), the workload's default
DRAM behaviour                  15% backpressure on every channel, interleaved
                                out-of-order read returns
seed                            the workload's own (-1771894152)
=============================== ===============================================

The measurement starts with the second output frame (17.34 ms), the first
in which every window shows an input frame, and stops at the next frame
start (34.01 ms). The bench checked both frames pixel by pixel, 4320 lines,
and the first showed background in every window because no input frame was
complete yet.

Results
-------

The run passed::

   [17338305 ns] measurement starts
   FIGURE underruns 0
   FIGURE input_stalls 0
   FIGURE output_lines 2160
   FIGURE axi_read_use_pct 54.1
   FIGURE axi_write_use_pct 54.0
   FIGURE measured_cycles 1916590
   FIGURE read_latency_ns 7000
   FIGURE reads_outstanding_peak 32
   FIGURE read_ids_used 32
   FIGURE longest_issue_wait 7
   [34005074 ns] 3 output frames, 4320 lines checked, 0 underrun lines and 0 late columns seen
   FIGURE cycles 3910427
   BENCH PASS
   raster: pass, 2160 lines a frame

=========================== ==================== ====================
figure                      small raster         full raster (raster-1)
=========================== ==================== ====================
lines a frame               20                   2250
whole lines checked         16                   2160
measured core cycles        17,038               1,916,590
AXI4 read use               45.1%                54.1%
AXI4 write use              45.1%                54.0%
underruns                   0                    0
input stalls                0                    0
reads outstanding at most   32                   32
longest wait for an AR      6 cycles             7 cycles
=========================== ==================== ====================

The small raster's column is the default workload in the same simulator
(``make test-raster`` runs it). The full raster reads 2160 lines of 480
beats, 1,036,800 beats in 1,916,590 cycles, which is the 54.1% that the
specification derives (995 MB/s of the 1840 MB/s that a 128-bit channel
carries at 115 MHz). Writes follow the sources, so they come to the same
figure within the frame's alignment. The requirement's "about 55%" is
therefore met at 54% on both channels, with no underrun and no input stall
at 7.0 us of read latency.

Run time
--------

Before the whole run, the first 2 ms and 6 ms of the same geometry took
15.5 s and 31.7 s, about 4 s a simulated millisecond while only writes
run. With reads taken to double that, we estimated about 4 minutes for the
34 ms run, far inside the 3-hour limit. It took 163 s of wall time and
0.66 GB of memory.

Not checked
-----------

One seed and one frame were run, on the RTL only. The reference pulse was
off, as in every workload run, so the timing generator ran free. The
latency stayed at 7.0 us, just under the 7.2 us that 32 tracker entries
ride out, and no longer latency was tried on the full raster.
