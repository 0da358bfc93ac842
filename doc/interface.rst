Interface
=========

This page gives what can be seen at the ports and registers of ``mvc_top``
and of its partition ``mvc_column``. The behaviour behind them, with the
numbers that verification needs, is in the specification (see
:doc:`specification`).

Top-level ports
---------------

All ports are active high unless the name ends in ``_n``. The column "clock"
names the clock that times the port in functional mode.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== ===========================================================
port           dir   width  description
============== ===== ====== ===========================================================
clk_core       in    1      core clock, 115 MHz, south edge
clk_video      in    1      video clock, 74.25 MHz, east edge
clk_apb        in    1      APB clock, 50 MHz, west edge
rst_core_n     in    1      asynchronous core reset, south edge
rst_video_n    in    1      asynchronous video reset, east edge
rst_apb_n      in    1      asynchronous APB reset, west edge
test_mode      in    1      1 in every test mode: bypasses the reset synchronizers
scan_en        in    1      1 during scan shift; also the clock gates' test enable
scan_in        in    7      chain inputs (0 to 3 through partitions 0 to 3, 4 core, 5 video, 6 APB)
scan_out       out   7      chain outputs, same order
============== ===== ====== ===========================================================

Video inputs (16 ports, ``n`` from 0 to 15), north edge, clock ``clk_core``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ==========================================================
port            dir   width  description
=============== ===== ====== ==========================================================
vinN_tdata      in    16     one 4:2:2 pixel: luma in 7:0, chroma in 15:8
vinN_tvalid     in    1      pixel valid
vinN_tready     out   1      pixel accepted when tvalid and tready are both 1
vinN_tlast      in    1      last pixel of a line
vinN_tuser      in    1      first pixel of a frame
=============== ===== ====== ==========================================================

Pins of input ``n`` are placed above column ``n / 4``.

AXI4 master, south edge, clock ``clk_core``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ====== ===========================================================
port             dir   width  description
================ ===== ====== ===========================================================
m_axi_awid       out   5      write ID: the input number (0 to 15)
m_axi_awaddr     out   32     burst start address
m_axi_awlen      out   8      15, or 7 for the last burst of a line
m_axi_awsize     out   3      always 4 (16 bytes)
m_axi_awburst    out   2      always 1 (INCR)
m_axi_awvalid    out   1
m_axi_awready    in    1
m_axi_wdata      out   128
m_axi_wstrb      out   16     always all ones
m_axi_wlast      out   1
m_axi_wvalid     out   1
m_axi_wready     in    1
m_axi_bid        in    5
m_axi_bresp      in    2      any value but 0 sets the sticky ``AXI_ERROR`` bit
m_axi_bvalid     in    1
m_axi_bready     out   1
m_axi_arid       out   5      read ID: the read tracker entry (0 to ``OUTSTANDING_READS`` - 1)
m_axi_araddr     out   32
m_axi_arlen      out   8      15, or 7 for the last burst of a line
m_axi_arsize     out   3      always 4
m_axi_arburst    out   2      always 1
m_axi_arvalid    out   1
m_axi_arready    in    1
m_axi_rid        in    5
m_axi_rdata      in    128
m_axi_rresp      in    2      any value but 0 sets the sticky ``AXI_ERROR`` bit; the data is still written
m_axi_rlast      in    1
m_axi_rvalid     in    1
m_axi_rready     out   1
================ ===== ====== ===========================================================

Every AXI4 output comes straight from a register, and every input goes to a
register through at most a buffer, because only 2.78 ns of the cycle remain
inside the block.

Video output, reference and APB
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ====== ======== ====================================================
port             dir   width  clock    description
================ ===== ====== ======== ====================================================
vout_tdata       out   128    video    eight pixels, pixel ``i`` in bits ``16i+15:16i``
vout_tvalid      out   1      video    1 on each of the 480 active beats of an active line
vout_tlast       out   1      video    last beat of an active line
vout_tuser       out   1      video    first beat of a frame
ref_line         in    1      video    genlock reference, a pulse of one or more cycles
apb_paddr        in    12     apb      byte address; bits 1:0 are ignored
apb_psel         in    1      apb
apb_penable      in    1      apb
apb_pwrite       in    1      apb
apb_pwdata       in    32     apb
apb_prdata       out   32     apb
apb_pready       out   1      apb
apb_pslverr      out   1      apb      always 0
================ ===== ====== ======== ====================================================

The output stream has no backpressure. ``vout_tvalid`` is 0 in blanking and
while the video domain is in reset.

Partition ports (``mvc_column``)
--------------------------------

Every partition input is registered on entry and every output comes from a
register, so each bus that crosses the partition edge goes flop to flop in
one cycle. The four instances are identical.

=============== ===== ====== =============================================================
port            dir   width  description
=============== ===== ====== =============================================================
clk_core        in    1      core clock
rst_core_n      in    1      core reset, synchronized in the top
test_mode       in    1
scan_en         in    1
scan_in         in    1
scan_out        out   1
vinR_*          --    --     its four video inputs (``R`` 0 to 3), as at the top, north edge
cfg_frame_lines in    10     lines per input frame (core copy of ``FRAME_LINES``)
wb_wr_slot      in    1      the write buffer port is free for a packer in this cycle
wb_wr_input     in    2      the packer that gets the slot
wb_rd_en        in    1      read one write-buffer word
wb_rd_addr      in    9      ``{input, burst, word}``: input 2 bits, burst 3 bits, word 4 bits
wb_rd_data      out   128    read word, three cycles after the request; zero otherwise
wb_queue_high   out   4      packer ``R`` holds two or more words, or a line's last word: give it a slot within eight cycles
wb_burst_done   out   4      a burst of input ``R`` is complete in the write buffer (one-cycle pulse)
wb_frame_first  out   4      with ``wb_burst_done``: the burst is burst 0 of line 0 of a new frame
vin_error       out   4      pulse: input ``R`` gave a short or long line or frame, or
                             pixels before its first ``tuser`` after reset
lc_wr_en        in    1      write ``lc_wr_data`` at ``lc_addr``
lc_rd_en        in    1      read the word at ``lc_addr``
lc_addr         in    9      ``{slot, word}``: slot 2 bits, word 7 bits
lc_wr_data      in    128    read data from DRAM; one bus to all four partitions
lc_rd_data      out   128    read word, three cycles after the request; zero otherwise
=============== ===== ====== =============================================================

The top never asserts ``wb_wr_slot`` and ``wb_rd_en`` in one cycle, nor
``lc_wr_en`` and ``lc_rd_en``. A partition that sees both gives the read the
port.

Registers
---------

Registers are 32 bits wide. Addresses and bits not listed read 0, and
writes to them are ignored. ``apb_pslverr`` is always 0. A read never
waits, and a write waits (``apb_pready`` 0) only in the cases of the table
in `Where requests meet`_.

Registers marked "held" are holding registers. A write changes what APB reads
back at once, but the logic uses its own copies (the core copy and the video
copy), which take the holding registers when ``UPDATE`` is set, at the next
start of vertical blanking in each domain.

========= ============== ====== ========== =================================================
address   name           access reset      description
========= ============== ====== ========== =================================================
0x000     ID             RO     0x4D564301 block identifier; 0x4D564302 in the metal revision
0x004     CTRL           RW     0x00000002 bit 0 ``UPDATE``, bit 1 ``GENLOCK_EN`` (held)
0x008     BACKGROUND     RW     0x00108080 held: Y in 23:16, Cb in 15:8, Cr in 7:0
0x00C     FRAME_LINES    RW     0x0000021C held: lines per input frame (540), bits 9:0
0x010     VBLANK_LINES   RW     0x0000005A held: blank lines per output frame (90), bits 7:0
0x014     DRAM_BASE      RW     0x00000000 held: bits 31:27 of every DRAM address, bits 4:0
0x018     STATUS         RO     0          bit 0 ``LOCKED``, bit 1 ``AXI_ERROR``, bits 31:16 ``INPUT_VALID``;
                                           in the metal revision writing 1 to bit 1 clears ``AXI_ERROR``
0x01C     INPUT_ERRORS   RO     0          bit ``n``: input ``n`` gave a short or long line or frame,
                                           or pixels before its first ``tuser`` after reset;
                                           in the metal revision writing 1 to bit ``n`` clears it
0x020     UNDERRUNS      RO     0          bits 15:0 output lines sent as background, bits 31:16 column underruns
0x100+4n  WINDOW n       RW     0x80EB8080 held, ``n`` 0 to 15: bit 31 enable, 27:24 border width, 23:0 border colour
========= ============== ====== ========== =================================================

``UPDATE`` is set by writing 1 and reads 1 until both copies have taken the
holding registers. Writing 0 has no effect. The other fields of ``CTRL`` are
written as usual in the same access.

``FRAME_LINES`` must lie between 4 and 540 and ``VBLANK_LINES`` between 4
and 255. The output frame has ``4 * FRAME_LINES`` active lines and
``4 * FRAME_LINES + VBLANK_LINES`` lines in all (2160 and 2250 at reset).

``LOCKED`` follows the video domain, ``AXI_ERROR``, ``INPUT_VALID`` and
``INPUT_ERRORS`` the core domain. ``INPUT_VALID`` clears only on a core
reset, and so do the sticky bits in the base; the metal revision also clears
them by a write. The two counters of ``UNDERRUNS`` wrap at 65,536 and clear
with the reset of the domain that counts them: bits 31:16 on a core reset,
bits 15:0 on a video or a core reset, since both clear the FIFO read side
that counts them. Each status bit is synchronized on its own and each
counter crosses as a Gray code, so a read can see a bit one APB cycle before
another, but never a torn count. The synchronizers in the APB domain are
reset with the logic they watch, by the core reset or the video reset
carried into the APB domain, and not by ``rst_apb_n``. A read in the first
cycle after an APB reset therefore returns the true status and counts, and a
counter's synchronizer clears in the same event as the counter.

Clearing the error bits in the metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal revision of the top lets software clear the sticky error bits
without a core reset. ``ID`` reads ``0x4D564302`` in the revision and
``0x4D564301`` in the base, which has no clear.

Writing 1 to bit ``n`` of ``INPUT_ERRORS`` clears that bit, and writing 0
leaves it. Writing 1 to bit 1 of ``STATUS`` clears ``AXI_ERROR``; the other
bits of ``STATUS`` stay read-only and ignore writes. A write with no bit to
clear completes at once, as in the base.

A write with a bit to clear waits (``apb_pready`` 0) until the core domain
has cleared the bits and the APB side's copies of them show it, so a read
after the write returns each cleared bit as 0 unless its error happened
again. It crosses by a four-phase handshake with held data:

1. The APB side loads the written bits 15:0 and which of the two registers
   they went to, and raises its request. These held bits do not change
   until the request has fallen and the acknowledge has returned to 0.
2. The core side sees the request through a two-stage synchronizer. In the
   cycle after it rises, the core clears the masked bits, taking the mask
   as held data, and raises its acknowledge. An error in that same cycle
   sets its bit, so no error is lost.
3. The APB side sees the acknowledge through a two-stage synchronizer.
   One APB cycle later, because each status bit has a synchronizer of its
   own that may resolve a cycle later, ``apb_pready`` rises and the
   request falls on the same edge.
4. The core lowers its acknowledge once the request has gone. A new clear
   waits until the acknowledge has returned to 0.

The APB side keeps a copy of the core reset, asserted at once with
``rst_core_n`` and released two APB cycles after it. While that copy is
asserted a write completes without waiting and clears nothing, since the
core reset clears every sticky bit anyway; a core reset during a wait ends
the wait in the same way. An APB reset during a wait drops the request,
and may leave any bit that the write was to clear either cleared or set. A video reset does not affect a clear.

A write with a bit to clear waits at most 6 APB cycles, and at most 10 if
it follows a clear whose acknowledge has not yet returned to 0. Each
crossing takes at most 8.0 ns (the constraints' bound on crossing paths),
the core clears at most 4 core cycles after the request rises, and each
synchronizer may take one cycle more to resolve.

Where requests meet
-------------------

=============================================== =========================================================
case                                            outcome
=============================================== =========================================================
APB write to a held register during a copy      ``apb_pready`` is 0 until the copy ends (at most 8 APB
                                                cycles); the write then lands and is not part of that copy
APB write during a copy to a domain in reset    no wait: a domain in reset takes no copy
``UPDATE`` written while already 1              no effect; one copy takes the holding registers as they
                                                stand when it happens
R beat and compositor read for one line cache   the compositor wins; the R beat waits with ``m_axi_rready`` 0
Packer slot and write-burst read-out            the top never grants both in one cycle (see ``wb_wr_slot``)
Pixel for a burst slot not yet read out         the packer takes at most one such pixel (two at a frame's
                                                first burst) and holds it; the slot is written only after
                                                the top reads its last word, so the older burst reads out
                                                unchanged and the held pixels start the new burst
Write slot while a short line's skipped bursts  no SRAM access and no word leaves the queue; the skipped
wait for their slots                            bursts are reported in order as their slots free, then the
                                                queued words are written in order
Two inputs with complete bursts                 bursts go round-robin in partition order: inputs 0, 4, 8,
                                                12, 1, 5, 9, 13 and so on
Reads and writes on AXI4                        the two channels are independent; the order between a read
                                                and a write to one address is free, because a frame buffer is
                                                read only after its last write response
Four partitions on a merged read bus            at most one drives a nonzero word in a cycle
Clearing write (metal revision)                 ``apb_pready`` 0 until the core has cleared the bits and
                                                the APB side shows it, at most 6 APB cycles; a read after
                                                it returns each cleared bit as 0 unless its error came again
Clearing write after another clear              at most 10 APB cycles, while the first one's acknowledge
                                                returns to 0
Clearing write of a bit that is 0               the same wait; the bit stays 0 unless its error comes
Error in the core cycle of a clear              the bit is set: no error is lost
Clearing write while the core is in reset       completes without waiting and clears nothing; the reset
                                                has cleared every sticky bit
Core reset during a clearing write's wait       the wait ends and the write completes; the bits read 0
APB reset during a clearing write's wait        the write is dropped; each bit it was to clear is left
                                                either cleared or set, and the next clear works
Video reset during a clearing write             no effect on the clear
=============================================== =========================================================
