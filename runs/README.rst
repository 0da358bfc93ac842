Runs
====

Each row is one run of the flow that decided something. Timing is at the
slow corner (1.08 V, 125 C) on ideal clocks, with 5% derates and the SDC's
uncertainty, on placement parasitics unless the row says otherwise. WNS and
TNS are those of ``clk_core``. The video and APB clocks met in every row but
top-p1. Hold and DRC wait for the clock tree and detailed routing, so those
columns read "not run". Overflow is the global route's count of overfull
gcell edges and the share of the die above capacity. Area is that of all
instances, macros and partitions included, and the utilization of the core.

============ ===================== ============== ========= ========= ======= ======================= ======= ===================
run          state                 stage reached  WNS (ns)  TNS (ns)  hold    overflow                DRC     area (um2)
============ ===================== ============== ========= ========= ======= ======================= ======= ===================
column-p1    RTL before 3c7c2a7    global route   +0.889    0         not run 173 edges, 0.5% of die  not run not kept (56.6%)
column-p2    3c7c2a7               global route   +0.742    0         not run 80 edges, 1.7% of die   not run 906,102 (57%)
top-p1       RTL before 3c7c2a7,   global route,  +0.209    0         not run over 1,070,000 tracks,  not run not kept (93.4%)
             band 230 um           stopped                                    20% of die
top-p2       same, unit regions,   global route   -0.197    -1.883    not run 133,926 edges, 13.1%    not run not kept
             band 302 um
top-p3       same, band 401 um,    global route   +0.376    0         not run 52,957 edges, 7.3%      not run not kept (86.1%)
             pins on Metal2/4
top-p4       3c7c2a7               global route   -0.835    -56.478   not run 26,863 edges, 6.4%      not run 7,322,247 (87%)
top-p5       3c7c2a7, compositor   placement      -2.797    -2.797    not run not run                 not run not kept
             beside scheduler
============ ===================== ============== ========= ========= ======= ======================= ======= ===================

The runs before 3c7c2a7 had 16 read tracker entries at the top. Their
reports were overwritten by later runs, so only the figures above were
kept. top-p4 reads -0.348 ns on global route parasitics, with one failing
endpoint.

Records
-------

- Partition outline and placement: the outline and bands from the first
  synthesis, and the partition's placement (column-p1, column-p2).
- Top band congestion and unit regions: the top's south band, its unit
  regions and its height (top-p1 to top-p5).
- Scan chain order: how the chains are ordered.
- First synthesis and the read tracker's size: cell counts of both levels.

Run times
---------

On 8 threads, from an empty build folder at 3c7c2a7:

=============================== ========
step                            seconds
=============================== ========
partition synthesis             3
partition floorplan             2
partition placement             13
partition floorplan check       1
partition equivalence           11
``make ci-place`` in all        31
partition abstract (4 views)    12
top synthesis                   16
top floorplan                   4
top placement                   35
partition global route          10
top global route                46
=============================== ========
