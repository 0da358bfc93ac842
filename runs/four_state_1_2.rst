Release 1.2: the testbench's runs in four states
================================================

The output FIFO's write index without its reset (``rtl/mvc_ofifo.sv``
line 70 removed) passed every test in CI on ``7e79b96``. The RTL is
unchanged; the runs below add a test that sees the fault at the ports of
``mvc_top`` (``90410fb``, with the simulator's command in ``db6a38c``).
The verification document's section Four-state runs describes the check.

Runs
----

================ ================================================ ===============================================
run              what                                             result
================ ================================================ ===============================================
fifo-ports-1     the twelve runs of sign-off's bench in           every output of ``mvc_top`` the same in every
                 Verilator (two states from zeros) on the RTL     core, video and APB cycle of all twelve runs;
                 of ``7e79b96`` and on the same RTL with the      the bench passes on both. The write index was
                 fault, with a monitor of all outputs beside      at 1 to 10 in 13 of the
                 the bench; a harness outside the repository      23 resets of the write side after power-on
                                                                  (21 in corners)
four-state-1     ``make bench-four-state`` on the working tree    24 of 24 runs pass (top and revision), 1 to 13 s
                 of ``90410fb``                                   each, 39 s for both at four runs at a time
four-state-bad-1 ``make test-bench-four-state``, the same tree    the fault fails workload and reset_core
                                                                  (``BENCH FAIL at 226255 ns: output underrun:
                                                                  line 5 background from beat 0``, and at
                                                                  529945 ns in reset_core), as do the runs
                                                                  without the simulator, with a 1 s time-out and
                                                                  with an unknown run name
ci-four-state-1  ``.ci/run`` with an empty HOME on a clean clone  pass in 554 s, the four-state runs and their
                 of ``90410fb``                                   bad inputs among them
================ ================================================ ===============================================

In fifo-ports-1 the write index kept its value through each later reset,
and the read side dropped the stale entries ahead of the first line-start
word, one a video cycle. The least time from writing a line-start word to
the beat 48 that sends it was 555.6 ns (41 video cycles) in the twelve
runs on the RTL without the fault, for a column read late at its
deadline; the stale entries cost at most 11 cycles. In four states the index starts at X and never becomes known, so
the FIFO's pointers stay unknown and whole output lines are background.
