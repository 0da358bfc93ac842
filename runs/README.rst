Runs
====

Each row is one run of the flow that decided something. Timing is at the
slow corner (1.08 V, 125 C) with 5% derates and the SDC's uncertainty. Up
to placement it is on ideal clocks and placement parasitics; routed rows
(the ``-r`` runs) are on propagated clocks and the flow's own extraction,
after the final stage. WNS and TNS are those of ``clk_core``; hold is the
worst hold slack of any clock at the fast corner (1.32 V, -40 C). The video
and APB clocks met in every row but top-p1. Overflow is the global route's
count against capacities cut by the router's adjustments, and the share of
the die above its real capacity. DRC is the router's own count after
detailed routing. Area is that of all instances, macros and partitions
included, and the utilization of the core. Sign-off's figures for the
routed runs are in their records.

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
top-p6       fa8637e, reset trees  placement      -0.596    -38.106   not run not run                 not run not kept
top-p7       fa8637e, reset trees, global route   +0.448    0         not run 1,224 tracks, 0.2%      not run 7,311,754 (86%)
             compositor beside
             scheduler
column-r1    55cc8c2, clock tree,  GDS            +1.104    0         -0.020  385 tracks, not kept    0       not kept
             routing
column-r2    repair on extracted   GDS, sign-off  +0.816    0         +0.055  50 tracks, not kept     0       935,370 (58%)
             wires, straps in      layout checks
             the side gaps
column-r3    port buffers, hold    GDS, sign-off  +1.059    0         +0.093  171 tracks, not kept    0       not kept
             repair in shift       layout checks
column-r4    slew repair at the    detailed       not kept  not kept  not     349 tracks, not kept    2,299   not kept
             fast corner after     route, failed                      kept
             global route
column-r5    repeaters before the  GDS, sign-off  +0.961    0         +0.095  not kept                0       not kept
             SRAM inputs           layout checks
column-r6    scan input padded,    GDS, sign-off  +1.070    0         +0.088  672 tracks, 1.3%        0       939,338 (59%)
             setup margin 0.1      layout checks
top-r1       55cc8c2, diodes       global route,  -2.301    -39.538   -0.393  not kept, 3.3%          not run not kept
             outside the regions   stopped
top-r2       diodes in the         GDS            +0.064    0         +0.089  4,173 tracks, 0.3%      0       7,371,858 (87%)
             regions
top-r3       port buffers, hold    GDS, sign-off  +0.286    0         +0.086  not kept                0       7,391,704 (87%)
             repair in shift       layout checks
top-r4       8755f99, reset trees  GDS, sign-off  +0.033    0         +0.072  not kept                0       not kept
             kept, 15% load        layout checks
             margin
top-r5       setup margin 0.1,     GDS, sign-off  +0.276    0         +0.098  5,633 tracks, 0.2%      0       7,382,728 (87%)
             video handshake east  layout checks
top-r6       no drive-1 buffers    GDS, sign-off  +0.128    0         +0.066  2,638 tracks, 0.2%      0       7,408,335 (88%)
             in the top's repairs  layout checks
top-r7       handshake back west,  GDS, sign-off  +0.302    0         +0.085  3,022 tracks, 0.2%      0       7,400,747 (88%)
             scan inputs padded    layout checks
top-r8       27765f2, closure      GDS, whole     +0.001    0         +0.076  not kept                0       7,406,726 (88%)
             stage                 sign-off
top-r9       channels of 29.76 um  GDS, sign-off  +0.060    0         +0.050  not kept                0       7,405,648 (88%)
                                   timing
top-r10      video copy on its     GDS, sign-off  +0.254    0         +0.063  not kept                0       7,398,348 (88%)
             own clock trunk       timing
top-r11      diodes at the top's   GDS, whole     +0.097    0         +0.082  not kept                0       7,401,957 (88%)
             gates on partition    sign-off
             input nets
column-eco   ECO of column-r6 on   GDS, whole     +0.626    0         +0.109  not kept                0       962,196 (60%)
             the updated kit       sign-off
top-eco      ECO of top-r11 on     GDS, whole     +0.077    0         +0.061  not kept                0       not kept (88%)
             the updated kit,      sign-off
             65b773a
============ ===================== ============== ========= ========= ======= ======================= ======= ===================

top-r8's slack comes from the closure stage, which scales the extraction
per corner as sign-off does, so it reads lower than the routed rows above
it would on the same layout. The runs before 3c7c2a7 had 16 read tracker
entries at the top. Their
reports were overwritten by later runs, so only the figures above were
kept. top-p4 reads -0.348 ns on global route parasitics, with one failing
endpoint.

top-r1 was stopped after global routing, so its figures are on global
route parasitics before repair. The routed runs share one build folder,
and each overwrote the reports of the one before, so some of their figures
were not kept. The overflow of the routed runs is that of their first
global route, which repair and the incremental route then cut (column-r6
to 366 tracks, for example).

Records
-------

- Partition outline and placement: the outline and bands from the first
  synthesis, and the partition's placement (column-p1, column-p2).
- Top band congestion and unit regions: the top's south band, its unit
  regions and its height (top-p1 to top-p5).
- Top placement: reset trees and the compositor's place (top-p6, top-p7).
- Partition clock tree and routing: the SRAMs' early clock branch, routing,
  and sign-off's layout checks (column-r1 to column-r6).
- Top clock tree and routing: the partitions' insertion delay, antenna
  diodes, and sign-off's layout checks (top-r1 to top-r7).
- Scan chain order: how the chains are ordered.
- First synthesis and the read tracker's size: cell counts of both levels.
- First whole sign-off of the partition (so-column-1) and of the top
  (so-top-1): the checks that passed, the gate-level start problem,
  the shift-mode resets and the reset synchronizers.
- Second whole sign-off of the partition (so-column-2): the first that
  passes, and the partition's rows of ``signoff.csv``.
- Top timing closure: so-top-2's misses, their cause and the closure stage
  (top-r8).
- Whole sign-off of the top on the frozen RTL (so-top-3): the first that
  passes, and the top's rows of ``signoff.csv``.
- Top channels and port registers: channels of 29.76 um, the video copy's
  clock trunk (top-r9, top-r10).
- Kit-update ECO: the banned cells, the frozen layouts on the updated kit,
  the ECO rounds of both levels, and the changed instances.
- Workload on the full raster (raster-1): AXI4 use, underruns and input
  stalls over a whole 3840x2160p60 frame, from ``make raster``.
- Release runs: make-signoff-2 from a clean checkout on an empty build
  folder, the hash stamp race that its first try found, the rtl row tried
  again on sign-off 1.6d, the release runs and the strict antenna probe.
- Release 1.0.1 run: make-signoff-3 from a clean checkout of the release
  commit, the rtl row's evidence in the same run, and ``make handoff`` with
  its plain STA check.
- Power before gating: where the ECO design's power goes by unit, which
  registers load under an enable and how often in the workload run, from
  ``make check-power-units`` on the ECO layouts.
- Power recovery of 1.1: the gated registers, the runs p11-1 to p11-7
  that took the gated design to sign-off with release 1.0's pins, the
  clean-checkout runs make-signoff-4 and make-signoff-5, and the workload on
  the full raster on 1.1's RTL (raster-2).
- Release 1.1 run: the partition's port bench and its runs (ports-1 to
  ports-3), make-signoff-6 from a clean checkout of the release commit with
  ``make handoff``, the partition's release run (release-column-1) and the
  stricter antenna deck on 1.1's GDS (antenna-11).
- Release 1.1.1: the partition's bench swap and the recorded runs.
- Release 1.2 progress: the spare cells, their cost and the rtl report's
  17 registers (column-spares-2 to make-signoff-8).
- Release 1.2, the top's reset and re-lock defects: the tests before and
  after the mend, the first and second layouts of the top and its
  revision (fixes-column-1 to fixes-eco-3) and the clean checkout
  make-signoff-9.
- Release 1.2, line-start messages that carry the raster size: the tests
  before and after the mend, the review's stress bench, the third layout
  of the top and its revision (size-top-1 to size-eco-1), the clean
  checkout make-signoff-10 and CI (ci-size-1, ci-size-2).
- Release 1.2, the testbench's runs in four states: the FIFO fault that
  the two-state bench cannot see (fifo-ports-1), and the runs that see it
  (four-state-1, four-state-bad-1), and CI (ci-four-state-1).
- Line-start message and the generator's events, counted at the ports:
  the probe that gives the specification's beats (beats-1).

RTL freeze
----------

The RTL is frozen at ``27765f2``, the last change to ``rtl/``, with the
bench of ``245ee9e``. so-column-2 and so-top-3 ran on it. A later change to
the RTL or the bench needs a reason from a report, a review or a failing
test in its commit message.

Whole sign-off runs
-------------------

================= ============================ ========== ========= ======= ========== ==========================
run               state                        setup (ns) hold (ns) IR (%)  DRC        verdict
================= ============================ ========== ========= ======= ========== ==========================
so-column-1       partition RTL of 11418c0,    +0.967     +0.079    0.067   0          FAIL: gatesim, record
                  column-r6, bench of 1806934
so-top-1          86af092, bench of 1806934    +0.334     +0.080    0.11    not        FAIL: rtl (layout older
                                                                            finished   than the RTL)
so-column-2       column-r6, RTL and bench of  +0.967     +0.079    0.067   0          PASS
                  d4afac0, --record
so-top-2          top rebuilt on 27765f2,      -0.364     not kept  not     not        FAIL: slack, clocks,
                  2f3c5ab                                           kept    finished   electrical
so-top-3          closure layout of 7002684,   +0.024     +0.049    0.707   0          PASS
                  frozen RTL, --record
make-signoff-1    clean checkout of 28166b8,   +0.967 /   +0.079 /  0.067 / 0          PASS, PASS, own checks
                  both levels and own checks   +0.024     +0.049    0.707              pass
so-column-3       column-r6, die area goal,    +0.967     +0.079    0.067   0          PASS
                  --record
so-top-4 (first)  top-r10                      not kept   not kept  not     not        stopped: stale GDS
                                                                    kept    finished   (LVS), one antenna
so-top-4          top-r11, --record            +0.151     +0.034    0.677   0          PASS
so-column-eco-1   partition ECO on the         +0.666     +0.010    0.067   0          PASS
                  updated kit, --record
so-top-eco-1      top ECO of a1a538b on the    +0.086     not kept  not     not        stopped after rtl FAIL
                  updated kit                  (timing              kept    finished   (17 registers), flat
                                               run)                                    check missed 0.342 ns
so-top-eco-2      top ECO of 65b773a on the    +0.086     +0.046    0.69    not        stopped in DRC when the
                  updated kit, --record                                     finished   session ended; rtl OPEN
                                                                                       (a tool: row)
top-eco-rtl       --only rtl on the ECO top,   not run    not run   not run not run    OPEN: the same 17
                  sign-off 1.6d, 97b38b4                                               registers
make-signoff-2    clean checkout of 9d4464d,
                  empty build folder, --record
\- mvc_column     frozen partition             +0.967     +0.079    0.067   0          PASS
\- mvc_top        frozen top                   +0.151     +0.034    0.677   0          PASS
\- mvc_column_eco ECO partition, updated kit   +0.666     +0.010    0.067   0          PASS (with the kit
                                                                                       faults)
\- mvc_top_eco    ECO top, updated kit         +0.086     +0.046    0.695   0          OPEN: rtl (a tool: row)
\- own checks     both designs, bad inputs                                             pass
release runs      ``signoff run --release``,
                  9d4464d
\- mvc_top        frozen top                   +0.151     +0.034    0.677   0, extra   PASS
                                                                            rules not
                                                                            run
\- mvc_column     frozen partition             +0.967     +0.079    0.067   0, extra   PASS
                                                                            rules not
                                                                            run
\- mvc_column_eco ECO partition, updated kit   +0.666     +0.010    0.067   0, extra   PASS, with the
                                                                            rules not  kit faults
                                                                            run
make-signoff-3    clean checkout of 816d84e,
                  empty build folder, --record
\- mvc_column     frozen partition             +0.967     +0.079    0.067   0          PASS
\- mvc_top        frozen top                   +0.151     +0.034    0.677   0          PASS
\- mvc_column_eco ECO partition, updated kit   +0.666     +0.010    0.067   0          PASS
\- mvc_top_eco    ECO top, updated kit         +0.086     +0.046    0.695   0          OPEN: rtl (a tool: row)
\- own checks     both designs, bad inputs                                             pass
make-signoff-4    clean checkout of 8ce995a
                  (1.1), --record
\- mvc_column     gated partition, updated kit +0.328     +0.067    0.051   0          OPEN: mutants
\- mvc_top        gated top, updated kit       +0.174     +0.057    0.520   0          OPEN: levels
\- own checks     both levels, bad inputs                                              FAIL: flat check
                                                                                       (u_column1's clock)
make-signoff-5    clean checkout of 4e9cca0
                  (1.1), --record
\- mvc_column     gated partition, updated kit +0.328     +0.067    0.051   0          OPEN: mutants
\- mvc_top        gated top, updated kit       +0.193     +0.056    0.540   0          OPEN: levels
\- own checks     both levels, bad inputs                                              pass
release-column-1  ``signoff run --release``,
                  f3295b7's configuration
\- mvc_column     gated partition, updated kit +0.328     +0.067    0.051   0, extra   FAIL: mutants (80%
                                                                            rules not  by the locked bench)
                                                                            run
make-signoff-6    clean checkout of f3295b7
                  (1.1, port bench), --record
\- mvc_column     gated partition, updated kit +0.328     +0.067    0.051   0          PASS
\- mvc_top        gated top, updated kit       +0.193     +0.056    0.540   0          PASS
\- own checks     both levels, bad inputs                                              pass
record-1          1.1.1's configuration on
                  make-signoff-6's layouts,
                  --record
\- mvc_column     port bench as its own bench  +0.328     +0.067    0.052   0          PASS
\- mvc_top        power over the measured      +0.193     +0.056    0.702   0          PASS
                  frame
make-signoff-7    clean checkout of 31113cb
                  (1.1.1), --record
\- mvc_column     gated partition, updated kit +0.328     +0.067    0.052   0          PASS
\- mvc_top        gated top, updated kit       +0.193     +0.056    0.702   0          PASS
\- own checks     both levels, bad inputs                                              pass
release-column-2  ``make release`` on
                  make-signoff-7's layouts
\- mvc_column     port bench binds             +0.328     +0.067    0.052   0          PASS
release-top-1     the same
\- mvc_top        full-chip bench binds,       +0.193     +0.056    0.702   0          PASS
                  levels reading
                  release-column-2
column-spares-2   working tree of 112c1ef
                  (1.2 in progress)
\- mvc_column     21 spare groups              +0.105     +0.072    0.056   0          PASS
top-spares-2      the same, --record
\- mvc_top        52 spare groups              +0.195     +0.075    0.690   0          FAIL: rtl (17
                                                                                       registers), levels
make-signoff-wt1  working tree of ee7fe23,
                  empty build folder
\- mvc_column     21 spare groups              +0.105     +0.072    0.056   0          PASS
\- mvc_top        52 spare groups              +0.195     +0.075    0.690   0          OPEN: rtl
\- revision       metal revision of the top    lost       lost      lost    0          FAIL: record; open:
                                                                                       rtl
\- own checks     flat timing and the scan                                             fail, both mended
                  bench's time-out case                                                (8d844dc, 87ace2f)
top-rtl-1         --only rtl on the top,       not run    not run   not run not run    OPEN: the same 17
                  working tree of ee7fe23                                              registers
spare-cost-1      make spare-cost, 02e8520                                             pass
make-signoff-8    clean checkout of 02e8520,
                  empty build folder, --record
\- mvc_column     21 spare groups              +0.105     +0.072    0.056   0          PASS
\- mvc_top        52 spare groups              +0.195     +0.075    0.690   0          OPEN: rtl
\- revision       metal revision of the top    +0.194     +0.075    0.691   0          OPEN: rtl
release-column-3  ``make release``, clean
                  checkout of 02e8520
\- mvc_column     port bench binds             +0.105     +0.072    0.056   0          PASS
release-top-2     the same
\- mvc_top        full-chip bench binds        +0.195     +0.075    0.690   0          FAIL: rtl
release-eco-1     the same
\- revision       patched bench binds          +0.194     +0.075    0.691   0          FAIL: rtl, record (no
                                                                                       rows there)
handoff-1         ``make -j4 handoff``, the                                            pass (18 timing
                  same checkout, with 1cfca19                                          sessions)
fixes-column-1    working tree of 4336c59,
                  --record
\- mvc_column     layout unchanged             +0.105     +0.072    0.056   0          PASS
fixes-top-1       the same
\- mvc_top        first layout of the mend     +0.056     +0.042    not     0          FAIL: clocks (port
                                                                    read               skew of renew)
fixes-eco-2       working tree of 43f401c,
                  --record
\- revision       107 spares                   +0.055     -0.026    not     0          FAIL: frozen, slack,
                                                                    read               clocks, electrical
fixes-column-2    working tree of 0bdaeef
\- mvc_column     layout unchanged             +0.105     +0.072    0.056   0          PASS
trial-top-2       --only eight layout and      +0.164     +0.025    not run not run    PARTIAL: all eight
                  timing checks                                                        passed
fixes-top-2       working tree of 3591224,
                  --record
\- mvc_top        second layout                +0.164     +0.025    0.675   0          PASS
fixes-eco-3       the same
\- revision       114 spares                   +0.157     +0.024    0.676   0          PASS
make-signoff-9    clean checkout of cde4227,
                  empty build folder
\- mvc_column     layout unchanged             +0.105     +0.072    0.056   0          PASS
\- mvc_top        second layout, DEF as        +0.164     +0.025    0.675   0          PASS
                  fixes-top-2
\- revision       114 spares, DEF as           +0.157     +0.024    0.676   0          PASS
                  fixes-eco-3
\- own checks     gate-level, flat timing,                                             pass, and each fails
                  EM, layers, changes, spares                                          on its bad inputs
handoff-2         ``make -j4 handoff``, the                                            pass (18 timing
                  same checkout                                                        sessions)
tb-mut-1          --only bench, coverage and                                           PARTIAL: all passed,
                  mutants on the top, a1cf955                                          29 of 30 and 18 of 20
tb-mut-eco-1      the same on the revision                                             PARTIAL: all passed,
                                                                                       29 of 30 and 18 of 20
tb-mut-2          the same on the top, e027a9e                                         PARTIAL: all passed,
                                                                                       29 of 30 and 19 of 20
tb-mut-eco-2      the same on the revision                                             PARTIAL: all passed,
                                                                                       29 of 30 and 19 of 20
size-trial-top-1  --only slack, electrical,    +0.070     +0.027    not run not run    PARTIAL: both passed
                  working tree of 5b5875b
size-trial-eco-1  the same on the revision,    +0.068     +0.028    not run not run    FAIL: electrical
                  f9894ba                                                              (fanout 9 at two
                                                                                       decodes)
size-trial-eco-2  --only slack, electrical,    +0.068     +0.027    not run not run    PARTIAL: all three
                  frozen, 4317f12                                                      passed
size-top-1        working tree of a5df4ae,
                  --record
\- mvc_top        third layout                 +0.070     +0.027    0.682   0          FAIL: levels (the
                                                                                       partition's run on
                                                                                       the older RTL)
size-column-1     working tree of 4317f12
\- mvc_column     layout unchanged             +0.105     +0.072    0.056   0          PASS
size-eco-1        the same, --record
\- revision       117 spares                   +0.068     +0.027    0.684   0          PASS
make-signoff-10   clean checkout of 5da9f7d,
                  empty build folder
\- mvc_column     layout unchanged             +0.105     +0.072    0.056   0          PASS
\- mvc_top        third layout, DEF as         +0.070     +0.027    0.682   0          PASS
                  size-top-1
\- revision       117 spares, DEF as           +0.068     +0.027    0.684   0          PASS
                  size-eco-1
\- own checks     gate-level, flat timing,                                             pass, and each fails
                  EM, layers, changes, spares                                          on its bad inputs
handoff-3         ``make -j4 handoff``, the                                            pass (18 timing
                  same checkout                                                        sessions)
================= ============================ ========== ========= ======= ========== ==========================

make-signoff-2's runs, the release runs and the probes beside them are
described in the release record, and make-signoff-3 in the record of
release 1.0.1. make-signoff-3 wrote ``runs/signoff.csv`` unchanged, so its
figures are make-signoff-2's.
make-signoff-4 and make-signoff-5, and the runs p11-1 to p11-7 that led
to them, are described in the power record. make-signoff-5 wrote the rows
of ``mvc_column`` and ``mvc_top`` in ``runs/signoff.csv``; the rows of the
ECO configurations are make-signoff-3's.
make-signoff-6, release-column-1 and the port bench's runs ports-1 to
ports-3 are described in the record of release 1.1. make-signoff-6 wrote
``runs/signoff.csv`` unchanged, so its figures are make-signoff-5's.
record-1, make-signoff-7 and the release runs of 1.1.1, with bench-swap-1,
release-trial-1, power-window-1, workload-1 and ports-4 before them, are
described in the record of release 1.1.1. record-1 wrote the rows of
``mvc_column`` and ``mvc_top`` in ``runs/signoff.csv``.
column-spares-2, top-spares-2, make-signoff-wt1, top-rtl-1,
spare-cost-1, make-signoff-8 and the release runs of 02e8520 are described in the release 1.2 progress record. The
revision's report of make-signoff-wt1 was emptied by a recorded run of the
revision that was started after it and stopped, so its figures are not
kept; its verdict line is in the record. make-signoff-8 wrote the rows of
``mvc_top_metal_eco`` in ``runs/signoff.csv`` and left the others unchanged.

Run times
---------

On 8 threads, with other jobs on the machine. Placement and abstract at
3c7c2a7 from an empty build folder; the routed stages from column-r6 and
top-r5 to top-r7:

=============================== ========
step                            seconds
=============================== ========
partition synthesis             3
partition floorplan             2
partition placement             13
partition floorplan check       1
partition equivalence           11
``make ci-place`` in all        31
partition clock trees           11
partition hold repair in shift  2
partition routing               135
partition final stage           4
partition GDS                   8
partition abstract (4 views)    10
top synthesis                   16
top floorplan                   4
top placement                   47
top clock trees                 13
top hold repair in shift        5
top routing                     110
top final stage                 9
top GDS                         16
top closure stage               64
partition global route          10
top global route                46
sign-off layout checks,         190
partition (``-j 8``)
sign-off layout checks, top     670
(``-j 8``)
whole sign-off, partition       1,777
(so-column-2, ``-j 4``)
whole sign-off, top             5,426
(so-top-3, ``-j 6``; DRC is
most of it)
=============================== ========

The closure stage's time is that of a clean checkout's build at
``519cdb0``, which also gave both levels' DEF files byte for byte.
