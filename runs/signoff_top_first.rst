First whole sign-off of the top
===============================

The first whole sign-off run of ``mvc_top`` (run so-top-1, RTL and
layout of commit ``86af092``, bench as committed in ``1806934``) passed
every check that had finished when the session's work landed, but one:

============ ======================================================================
check        result
============ ======================================================================
slack        pass in ``func`` and ``shift`` at three corners
crossings    pass, 11 of 11, once the resets were held in shift and the
             synchronizers had their plain form again (see below)
clocks       pass, 22 of 22
electrical   pass, 19 of 19
ir           pass: 0.11% on VDD, 0.09% on VSS, against 2.0%, with the default
             feed over every strap
lvs          pass, 10 of 10, the partitions as black boxes
gatesim      pass, 20 of 20 (top netlist, partitions as RTL)
bench,       pass
coverage,
mutants
rtl          fail: 17 of 7,206 registers differ from the RTL, all of them the
             blank-slot choice (``u_sched.blank``, ``u_comp.column_blank``)
drc          still running when the work landed; not recorded, nor levels
============ ======================================================================

The ``rtl`` check compares the final netlist with the RTL as it stands when
the check runs. Commit ``27765f2`` changed the scheduler's blank-slot choice
half way through the run, so the layout was older than the RTL, and the 17
registers are exactly those that the change touched. A run on a layout
rebuilt from the current RTL is needed.

Two earlier short runs decided the constraints and the reset synchronizers.
In shift the reset synchronizers are bypassed, so the core and video reset
pins reached the other domain's flops directly, and the crossing bound
failed recovery by 11.3 ns on 1,995 endpoints; the tester now holds every
reset inactive while shifting. Gating each synchronizer's output with its
pin (to cure a gate-level start problem) let the raw reset reach 3,648 flops
of the APB domain alone and failed the reset-crossing structure, so it was
taken back, and the bench's reset sequence was changed instead.
