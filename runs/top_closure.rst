Top timing closure on sign-off's parasitics
===========================================

The top was rebuilt on the RTL of ``27765f2`` (the blank-slot change) and
run through a whole sign-off (so-top-2, layout of ``2f3c5ab``). Three checks
failed that so-top-1 had passed on the older layout:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 4 ports meet logic with no buffer or pad between:
         apb_pwdata[24], apb_pwdata[25], apb_pwdata[26], apb_pwdata[27]
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.36414 ns (at least 0), m_axi_wready to
         u_axi.w_read_pointer[2]$_DFF_PN0_/D; 5 of 15411 endpoints miss, by 0.9978 ns in all
   FAIL  clocks       21 of 22 items passed
         fail port_skew/func/slow_1p08V_125C/clk_core: 0.55017 ns (at most 0.5),
         u_axi.w_read_pointer[2]$_DFF_PN0_/CLK at 4.574, mean 5.124; 3 of 516 port registers over

The flow's own final report read +0.179 ns on the same path. The data path
was the same in both (a hold delay cell of 0.62 ns sat on the port's stem),
but the port's reference register arrived at 4.761 ns in the flow and at
5.381 ns in sign-off. Each stage of the flow reads the constraints before
any parasitics, so the constraints pick the register nearest the mean
arrival on cell delays alone. Sign-off reads its parasitics first, and it
scales the nominal extraction's capacitance by 1.12 at the slow corner and
0.88 at the fast one. The write pointer's register was also 0.55 ns early
on a short branch of the tree, and setup repair had taken away a buffer
behind four APB data ports and handed its loads to the ports. The flat
check (run flat-1 on the flow's extraction) also found the clock pins of
``u_column2`` and ``u_column3`` 0.59 and 0.53 ns early against the top's
registers, since the tree builder balanced them on placement estimates.

Fix
---

A closure stage of the top (``flow/mvc_top/closure.tcl``) now follows the
final stage. It reads the routed database, the extraction scaled for each
corner, and then the constraints, as sign-off does. Before any repair it
read -0.313 ns with 7 failing endpoints, against sign-off's -0.364 ns and
5. In that view it

- gives each input port whose loads are not all buffers a buffer again (4),
- puts buffers ahead of each partition's clock pin until the pin sees the
  top's mean arrival less the insertion that the partition's slow view
  gives (10 buffers, for ``u_column1`` to ``u_column3``),
- delays the clock of every port register more than 0.25 ns early (11
  buffers),
- turns the delay cells on paths that miss setup into buffers (7), and
  repairs hold and then setup, with hold last,
- routes the 291 touched nets again incrementally.

============================== ============== ================
figure                         so-top-2       closure, checked
============================== ============== ================
setup, slow (ns)               -0.364         +0.024
hold, fast (ns)                not kept       +0.049
port skew, slow (ns)           0.550          within 0.5
port buffers                   4 ports bare   pass
partition registers from the   -0.59 to +0.07 -0.10 to +0.11
top's mean, flat (ns)
router violations              0              0
============================== ============== ================

The "closure, checked" column comes from ``signoff run --only
slack,clocks,electrical`` on the closure layout (run closure-check2) and
from the flat check on its parasitics. The whole run on this layout is
so-top-3.
