Line-start message and the generator's events, counted at the ports
===================================================================

The specification said that the video domain sends the line-start message
at beat 0 of every line, and that after a video reset the first blank
line's message and start of vertical blanking come with its beat 0 on the
seventh rising edge of ``clk_video``. The RTL sends the message where the
generator's count starts the line, and the count runs four edges ahead of
the output stream (three output registers and the edge that samples them),
as the header of ``rtl/mvc_timing.sv`` says. The specification now gives
these events as the ports count them. The RTL is unchanged.

We ran one probe to fix the beats: ``mvc_reset_sync`` and ``mvc_timing``
of ``b81881a`` in Verilator, a harness outside the repository, on the rated
video period (13.468 ns), with ``FRAME_LINES`` 4 and ``VBLANK_LINES`` 5.
Beat 0 of each line is taken from the ports as the specification defines
it, 48 edges before the first edge that samples ``vout_tvalid`` high.

======================================= ==================================== =======================
event                                   probe (beats-1)                      specification before
======================================= ==================================== =======================
``line_toggle`` flips for a line        beat 546 of the line before, every   beat 0
                                        line
message and ``vblank_start`` after a    third edge after the reset pin       seventh edge
video reset                             rises; that line's beat 0 on the
                                        seventh
reference edge 3 beats early (547)      beat 0 moves to the edge, no         not stated
                                        message of its own
re-lock on the third edge at beat 277   message one edge after the new       not stated
                                        beat 0
``fifo_line_begin`` loads               beat 45 of every active line         beat 48
``LOCKED`` clears                       beat 6 of the eighth line without    end of the window
                                        an edge
======================================= ==================================== =======================

Some lines of the probe's log::

   edge 3: toggle (line 2160); ...
   edge 3: vblank_start
   edge 3303: toggle (line 1); beat 546 after last tvalid-derived beat 0
   edge 4953: toggle (line 4); beat 546 after last tvalid-derived beat 0
   ref high sampled at edge 4954
   edge 5002: first tvalid sample, beat 0 at edge 4954
   edge 9360: locked -> 0, beat 6
   ref high sampled at edge 21731
   edge 21732: toggle (line 14); beat 278 after last tvalid-derived beat 0
   edge 21779: first tvalid sample, beat 0 at edge 21731

The read side of the output FIFO registers its decision one edge after
``fifo_line_begin``, so it looks at the head on beat 46 for the word of
beat 48. That edge is read from ``rtl/mvc_ofifo.sv``, not probed. The
video domain's copy request registers ``vblank_start`` one edge later,
on beat 547 of the last active line, also read from the RTL.

Not run: a video reset inside the last four beats of a line at the top,
where the core already holds the next line's message and may issue reads
three lines ahead of it until the flush takes effect. The specification
states the case from the RTL; no bench run places a reset there, and none
was added.

CI passed with an empty HOME on a clean clone of ``88dda0a``, the commit
of these documents, in 715 s (ci-beats-1).
