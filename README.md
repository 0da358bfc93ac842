# Dartmouthine-MVC

Dartmouthine-MVC is the line-locked multiviewer compositor of a 16-input UHD
broadcast monitoring processor. It writes sixteen 960x540p60 inputs into
external DRAM as they arrive and reads them back, line by line, into one
3840x2160p60 raster showing a 4x4 mosaic with window borders. It is built on
IHP SG13G2 at 115 MHz in two levels: the partition `mvc_column` (four
512x64 SRAMs), hardened once and placed four times, one per mosaic column,
and the top `mvc_top` with the request scheduler, the AXI4 master to the DRAM
controller, the compositor, the output FIFO, the genlocked timing generator
and the APB registers.

![The top's floorplan: four partitions above the south band, whose units are coloured west to east (APB registers, compositor, scheduler, AXI4 master, output FIFO, timing generator); pins in black](doc/img/mvc_top_units.png)

**Status: revision 1.1 in preparation.** Release 1.0.1 stands at commit
`816d84e` and is built from there (`git checkout 816d84e`, then `make
signoff`), because `rtl/`, the flow and the sign-off configurations have
moved on. Revision 1.1 gates the clocks of registers that load under an
enable and is built from RTL on the updated kit with release 1.0's pins and
outline. Its runs so far are in the [power record](runs/power_gating.rst);
the figures below are still those of 1.0.1 until a clean-checkout run of
1.1 replaces them.

## RTL freeze and kit update

The RTL was frozen at commit `27765f2`, the last change to `rtl/`, with
the bench of `245ee9e` (a later change to `tb/` adds plusargs for the full
raster and leaves every earlier run as it was). A later change to `rtl/` or
`tb/` needs a reason from a report, a review or a failing test, written in
its commit message.

The frozen databases are built from a clean checkout by the flow as it
stands since `ed0966e`, the last change to its layout scripts (`make
gds-top`; `97b38b4` changed only how make writes its hash stamps): the
partition as in column-r6 and the top as in top-r11. Two rebuilds from
empty folders, at `bd32668` and `9d4464d`, gave the same final DEFs to the
bit. After freeze the kit was updated: it bans the delay cells and the
AOI cells with more than three inputs, and raises wire capacitance by 10% on
Metal1 to Metal5 and 6% on the top metals. `make kit-update` applies that to
the installed kit under `build/`. Release 1.0 took both levels through an
ECO on copies of the frozen databases, and 1.1 is built on the updated kit
from synthesis on. The
[kit update document](doc/kit_update.rst) and the
[ECO record](runs/eco_kit_update.rst) describe both.

## Targets and results

Figures come from make-signoff-2, the four whole sign-off runs of a clean
checkout of `9d4464d` (`make signoff`, runs recorded with `--record`):
mvc_column and mvc_top on the kit as installed, mvc_column_eco and
mvc_top_eco on the updated kit, and from the project's own checks in the
same run. The figures of the first three equal those of so-column-3, so-top-4
and so-column-eco-1 in every digit that `runs/signoff.csv` keeps, and the
ECO top's slack those of so-top-eco-2, whose figures were not recorded. All are on the frozen RTL. The [runs table](runs/README.rst)
and the [release record](runs/release.rst) list them. Timing is signed off
with extracted parasitics, 5% derates and the specification's uncertainty.

| target | limit | frozen | ECO, updated kit | runs |
|---|---|---|---|---|
| `clk_core`, partition | 8.695 ns, slow and fast | setup +0.967 ns, hold +0.079 ns | setup +0.666 ns, hold +0.010 ns | make-signoff-2 mvc_column, mvc_column_eco |
| `clk_core`, `clk_video`, `clk_apb`, top | 8.695, 13.468, 20.0 ns | setup +0.151 ns, hold +0.034 ns | setup +0.086 ns, hold +0.046 ns | make-signoff-2 mvc_top, mvc_top_eco |
| scan shift, both levels | 40 ns | met | met | the same |
| port registers near the mean clock arrival | 300 ps | 0.184 ns (partition), 0.114 ns (top) | 0.191 ns (partition), 0.116 ns (top) | the same |
| partition registers against the top's, flat | 300 ps | -0.089 to +0.229 ns | -0.062 to +0.067 ns | flat check, make-signoff-2 |
| flat timing between registers of both levels | no negative slack | met in func and shift, slow and fast | met in func and shift, slow and fast | flat check |
| banned cells | none in the ECO design | 2,749 (partition), 5,488 (top) | none | ECO check |
| standard cells at their frozen place | at least 95% | | 97.83% (partition), 96.17% (top) | ECO check |
| macros, pins, outline | as frozen | | unchanged at both levels | make-signoff-2 `frozen` (both ECO runs), ECO check |
| die area | 1,660,100 um2 (partition), 8,507,700 um2 (top) | 1,660,067 / 8,504,427 um2 | the same | `goals` in all four runs |
| channels between the partitions | at most 30 um | 29.76 um | the same | floorplan check |
| underruns and input stalls in the workload | 0 | 0 and 0 | | bench `workload` |
| AXI4 use on the full 3840x2160p60 raster, read / write | about 55% | 54.1% / 54.0% over one whole frame, 2160 lines checked | | raster-1 (`make raster`) |
| AXI4 use on the bench's small raster | | 45% each (56% within active lines) | | bench `workload` |
| `OUTSTANDING_READS` | 8 to 32 | 32, rides out 7.2 us of read latency | | runs/first_synthesis.rst |
| cells at synthesis, partition / top | at most 28,000 / 32,000 (planned 10,500 / 22,900) | 10,503 / 24,351 | 10,921 / 25,940 | make-signoff-2 (`synth_cells`) |
| standard cells placed, partition / top / whole design | about 72,000 in all | 15,597 / 37,505 / 99,893 | 18,931 / 43,894 / 119,618 | make-signoff-2 (`placed_cells`), ECO check |
| partition outline | about 1:1.9, 52% | core 918.24 x 1746.36 um, 1:1.90, 51.96% at synthesis | the same outline | utilization check |
| utilization after routing, partition / top | floorplan ranges | 58.6% / 87.6% | 60.0% / 88.0% | utilization check |
| static IR drop, partition / top | 1.0% / 2.0% | 0.067% / 0.677% | 0.067% / 0.695% | make-signoff-2 |
| grid current density | the kit's DC limits | worst 0.18 (partition), 0.33 (top) of the limit | worst 0.15 (partition), 0.32 (top) | current-density check |
| DRC (main and extra rules), LVS, antennas | clean | clean at both levels | clean at both levels | make-signoff-2 |

The whole design's placed count is the partition's four times and the
top's own, without fill: the requirements' estimate of about 72,000 counts
the logic before scan, clock trees, hold buffers and repeaters, and before
the 2,627 antenna diodes at the partitions' pins.

## Building and testing

Required tools: the sign-off command `signoff` (1.6d), Verilator, Yosys,
OpenROAD and KLayout, and the synthesis, layout, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) names with their versions.
The kit is IHP SG13G2 from `$PDK_ROOT`; `$FLOW_HOME` gives its platform files.

```
make test          # CI: unit benches; lock, design, bench, coverage and mutants of
                   # both levels; the partition through global placement with its
                   # floorplan check and equivalence; the top's floorplan check;
                   # the early sign-off of both levels
make gds-top       # both levels from RTL to GDS on the updated kit
make kit-update    # the updated kit under build/kit_update, and its check
make signoff       # everything above, both whole sign-off runs, then the own
                   # checks on both layouts and their bad inputs
make own-checks    # the own checks on the sign-off runs' layouts
make handoff       # after make signoff: views of both levels (GDS, netlist, resolved
                   # SDC, sign-off's SPEF, scan chains, the partition's abstract) and
                   # their plain STA check
make raster        # the workload over one whole 3840x2160p60 frame (outside CI)
make model         # the Murphi models of the read side (outside CI, needs rumur)
```

`build/` holds every result and is never committed. CI runs `.ci/run`,
which calls `make test`. The project's own checks (scan shift through every
chain, four-state simulation after reset, flat timing across both levels,
utilization, current density of the grids, the updated kit's views and the
ECO's changed instances) are described in the
[verification document](doc/verification.rst). Each has a target that gives
it a bad input and passes only when it fails.

## Documents

- [Specification](doc/specification.rst): formats, units, pipelines, resets,
  floorplan and budgets
- [Interface](doc/interface.rst): ports and registers
- [Constraints](doc/constraints.rst), [integration notes](doc/integration.rst)
  (with the hand-off views of both databases), [kit update](doc/kit_update.rst),
  [design review](doc/design_review.rst), [verification](doc/verification.rst),
  [protocol models](doc/models.rst)
- [Runs](runs/README.rst): the table of runs and a record of each run that
  decided something; [layout flow](flow/README.rst); [tools](tools/README.rst)

![Routed top](doc/img/mvc_top.png)

## Open items

These stand in [signoff/pending](signoff/pending) with their figures, or
are listed here because no run has judged them.

- The ECO top is not signed off: the mvc_top_eco runs of make-signoff-2
  and make-signoff-3 give SIGNOFF OPEN. Sign-off's rtl check reports 17 registers
  (`u_sched.blank[*]`, `u_comp.column_blank`) whose next state differs
  from the RTL in the ECO top's final netlist; seen in so-top-eco-1,
  so-top-eco-2, and again with sign-off 1.6d in make-signoff-2 and
  make-signoff-3. The same check proves the
  frozen top's final netlist, and the run's equiv check proves the ECO
  netlist equal to the ECO synthesis. The own check
  `check-register-cones` proves each of the 17 registers, and the 16 that
  the check leaves undecided, with its reset, scan and clock sources, equal
  in the ECO layout to the frozen layout and in the ECO synthesis to the
  frozen synthesis (33 of 33 in each), where the rtl check leaves no point
  of the frozen top unproved. The equivalence tool, tried on the whole ECO
  netlist against the RTL, ended undecided, which is no proof.
  The row's reason starts with `tool:`. No release run was made of this
  configuration, since a row is pending.
- The release runs leave out the kit's extra DRC rules, which sign-off
  skips at a release of over 10,000 cells; the whole runs of
  make-signoff-2 ran them and passed at both levels.
- The partition's ECO meets hold with 0.010 ns at the fast corner, in
  shift mode, where the frozen partition had 0.079 ns.
- The GDS files carry their time of writing, so a rebuild differs from
  them in the header alone.
- The stricter antenna deck that sign-off's notes give for hardened
  partitions found nothing in either top GDS (runs/release.rst), but it
  was run once as a probe and is not one of the project's checks.
