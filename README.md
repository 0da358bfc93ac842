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

**Status: release 1.1.1** at commit `31113cb`, signed off at both
levels and passing sign-off's release bars at both levels. One `make
signoff` from a clean checkout of the release commit on an empty build
folder, with the specification's lock beside it (run make-signoff-7),
built both levels from RTL to GDS on the updated kit and gave **SIGNOFF
PASS** for `mvc_column` and `mvc_top`, and `make release` then gave
**SIGNOFF PASS** in `signoff run --release` for the partition
(release-column-2) and for the top (release-top-1, its `levels` check
reading the partition's release run). At a release each level is judged
by its own bench: the partition by its port-level bench
(`tests/column/mvc_column_ports_tb.sv`), which catches 28 of 30 of its
mutants (93.3%) and 19 of 20 in control logic (95%), and the top by the
full-chip bench (`tb/`), which catches 27 of 30 (90%) and 17 of 20 (85%).
The design, the layouts and every timing figure are those of 1.1: the
final DEF files of both levels are byte for byte make-signoff-6's, and the
GDS files differ only in carrying no time stamp. What changed is the
partition's own bench, two behaviours that the specification now states
and that bench checks, the flow's dead delay-cell step, and how power is
measured. Power now counts sustained traffic at both levels, and at
93.75 mW the whole design is above the 80 mW target that 1.1 met as an
average over the whole workload run (see Open items). The
[release 1.1.1 record](runs/release_1_1_1.rst) gives these runs.

**Release 1.2 is in progress on `main` and not declared.** The head of
`main` builds release 1.1.1's design with a pool of spare cells at both
levels, eight defects of the top mended (reset recovery, publication past
`FRAME_LINES`, re-lock realignment and status reads; `92d2ed0`, with tests
in `6222cec` and `bd375d1`), line-start messages that carry the video
copy's raster size, so that the core judges each line as the video
numbered it after a reset of either domain (`668e7d7`, with tests in
`72565b4`), and the top's metal-only revision that lets
software clear the error bits (`mvc_top_metal_eco`, its RTL and bench as
patches in `eco/error_clear`). `make signoff` there builds and signs off
both bases and the revision, so its results are 1.2's, not 1.1.1's: build
1.1.1 from `31113cb`. For the mends the top and the revision were laid
out again three times; the partition's layout did not change. The second
layout placed each reset synchronizer with its own clock's unit and gave
the revision's spare flip-flops local clock buffers (`0bdaeef`,
`3591224`). The third is the layout of the raster-size mend, with the
revision's script mended for it (`f9894ba`, `4317f12`). From the
[record of the raster-size mend](runs/raster_size_1_2.rst):

- One `make signoff` from a clean checkout of `5da9f7d` on an empty build
  folder, with the specification's lock beside it (make-signoff-10),
  built all three layouts byte for byte as the recorded runs size-top-1
  and size-eco-1 and gave **SIGNOFF PASS** for `mvc_column`, `mvc_top`
  and `mvc_top_metal_eco`. The project's own checks in the same run passed
  (gate-level scan shift and four-state runs, flat timing, utilization,
  current density, the revision's scan check, layer comparison, change
  list, spare cost), and each was seen to fail on its bad inputs. The
  later commits add the four-state runs below to `make test` and change
  documents; the RTL, the bench, the constraints and the flow are those
  of `5da9f7d`.
- `make -j4 handoff` on that checkout's build passed (handoff-3): all 18
  timing sessions of the hand-off views agree with sign-off, the worst
  difference 3.6 ps of setup on the revision in func at the slow corner,
  and the check fails on its three bad constraint files.
- CI passed on clean clones of `a5df4ae` in 623 s (ci-size-1) and of
  `8f7d58d` in 669 s (ci-size-2).
- The testbench's twelve runs of the top and the twelve of the revision
  now also run in four states from X on the RTL (`make bench-four-state`,
  in CI, `90410fb`), where all 24 pass (four-state-1). They see a
  register that loses a reset to 0, which sign-off's two-state bench from
  zeros does not: with the output FIFO's write index left without its
  reset, every output took the same value as without the fault in all
  twelve two-state runs (fifo-ports-1), and the four-state runs fail on
  whole lines of background (four-state-bad-1,
  [record](runs/four_state_1_2.rst)). CI passed on a clean clone of
  `90410fb` in 554 s (ci-four-state-1).

| level | spares | cell area (um2) | setup / hold (ns) | power (mW) | IR drop, VDD | sign-off |
|---|---|---|---|---|---|---|
| `mvc_column` | 21 groups, 336 cells | 363,323 (1.1.1: 339,677) | +0.105 / +0.072 | 15.27 (1.1.1: 14.93) | 0.056% | SIGNOFF PASS (make-signoff-10) |
| `mvc_top` | 52 groups, 832 cells | 830,070 (1.1.1: 802,059) | +0.070 / +0.027 (1.1.1: +0.193 / +0.056) | 95.09 whole design (1.1.1: 93.75) | 0.682% | SIGNOFF PASS (make-signoff-10) |
| `mvc_top_metal_eco` | 117 used, 715 left | base's | +0.068 / +0.027 | 95.22 whole design | 0.684% | SIGNOFF PASS (make-signoff-10) |

The runs on the design before the mend are in the
[release 1.2 progress record](runs/spares_1_2.rst). The revision's mapping
onto the mend's first layout (107 spare cells, which that layout's
sign-off failed) runs at `43f401c`, and onto the second layout (114 spare
cells) at `8ad3859`; the flow of `main` maps it onto the third layout
only.

A group is 16 cells (two scan flip-flops of the design's kind, inverters,
NAND, NOR, AND, OR, XOR, a multiplexer, buffers of two strengths, both tie
cells). The cell areas above include the spares. What the spares cost
(`make spare-cost`, spare-cost-1, on the layouts before the mend):

| level | spare area (um2) | placed utilization with / without | leakage of the spares, typical / slow (uW) |
|---|---|---|---|
| `mvc_column` | 5,639 (0.59% of the placed area) | 60.10% / 59.75% | 0.078 of 4.807 / 0.349 of 21.863 |
| `mvc_top` | 13,964 (0.19%, partitions included) | 88.31% / 88.15% | 0.192 of 11.313 / 0.865 of 52.068 |

The revision keeps every cell and placement of the base (layer comparison,
change list) and changes 13 mask layers, Metal1 to TopMetal2 with their
vias.

Release 1.1 stands at commit `f3295b7` and is built from there (`git
checkout f3295b7`, then `make signoff`); its record is
[release 1.1](runs/release_1_1.rst). Release 1.0.1 stands at commit
`816d84e` and is built the same way. It holds release 1.0's frozen design
on the installed kit and its ECO on the updated kit, with the hand-off of
1.0.1 ([release 1.0.1 record](runs/release_1_0_1.rst)).

## What 1.1 changes

In 1.0 most registers loaded through a hold multiplexer under an enable and
took the clock in every cycle, so flip-flops and clock trees took about 68
of the 99.5 mW. Revision 1.1 clocks 800 flops of each partition through 45
new clock gates and 1,624 flops of the top through 98, each the kit's gate
through `mvc_clock_gate`, transparent in shift, and open in exactly the
cycles in which its registers loaded before, and while the reset is held.
The [power record](runs/power_gating.rst) lists them by unit and gives every
run that led here.

Both levels are built from synthesis on with the updated kit, which is now
the kit in force, and take every signal pin from a view of 1.0's layouts
(`signoff/pins_1.0`, written by `flow/lib/pin_view.py`), so the revision
drops into a chip floorplan made for 1.0; sign-off's `frozen` check holds
their pins, pin order and outline to it. The flow now extracts with the
kit's via resistances, repairs routed timing on the slow corner's wire
capacitance, ends the partition's routing with a repair on sign-off's
parasitics per corner, and upsizes clock buffers against sign-off's clock
slew limit.

## RTL and kit

The RTL of 1.0 was frozen at `27765f2`. Revision 1.1 changes it for power
alone, each change with a power or sign-off report as its reason, up to
`39c1a67`. Release 1.2 changes the top's RTL to mend eight defects
(`92d2ed0`), declares the scheduler's blank flags as a packed vector
(`4336c59`) and sends the raster size with every line-start message
(`668e7d7`). The full-chip bench (`tb/`) is 1.0's, with its
runs and plusargs as they were; 1.1.1 makes its workload run print the
bounds of the measured frame, the top's power window, and 1.2 adds the
corners run, which tests the mended defects. The partition's own
bench is the port-level bench of `tests/column/`. The kit update bans the delay cells and
the AOI cells with more than three inputs, and raises wire capacitance by
10% on Metal1 to Metal5 and 6% on the top metals. `make kit-update` applies
that to the installed kit under `build/`, and every stage reads the result
([kit update](doc/kit_update.rst)).

## Targets and results

The 1.1.1 figures come from make-signoff-7, the whole sign-off runs of a
clean checkout of the release commit, from the project's own checks in the
same run, and from the release runs on its layouts. The design and layouts
are 1.1's, so every figure but power, IR drop, current density and the
partition's mutant score equals make-signoff-6's (of `f3295b7`). The 1.0
figures are those of its ECO design on the updated kit (make-signoff-2,
reproduced by make-signoff-3). Timing is signed off with extracted
parasitics, 5% derates and the specification's uncertainty.

| target | limit | 1.1.1 | 1.0, ECO design | runs |
|---|---|---|---|---|
| whole-design power, workload run | at most 80 mW | **not met**: 93.75 mW over sustained traffic; 75.75 mW averaged over the whole run, as 1.1 measured it | 99.47 mW over the whole run | make-signoff-7 mvc_top (`power_mw`, each partition at its own workload run); make-signoff-6 |
| `clk_core`, partition | 8.695 ns, slow and fast | setup +0.328 ns, hold +0.067 ns | setup +0.666 ns, hold +0.010 ns | make-signoff-7 mvc_column |
| `clk_core`, `clk_video`, `clk_apb`, top | 8.695, 13.468, 20.0 ns | setup +0.193 ns, hold +0.056 ns | setup +0.086 ns, hold +0.046 ns | make-signoff-7 mvc_top |
| scan shift, both levels | 40 ns | met (setup +19.69 / +2.53 ns) | met | the same, scan shift check |
| port registers near the mean clock arrival, func | 300 ps | 0.160 ns (partition), 0.101 ns (top) | 0.191 ns (partition), 0.116 ns (top) | `clocks` |
| partition registers against the top's, flat | 300 ps | -0.146 to +0.030 ns | -0.062 to +0.067 ns | flat check |
| flat timing between registers of both levels | no negative slack | met in func and shift, slow and fast | met in func and shift, slow and fast | flat check |
| banned cells | none | none: every cell is timed from the updated Liberty, which lacks them | none | make-signoff-7 `corners` |
| pins, pin order, outline | as release 1.0 | kept at both levels | | make-signoff-7 `frozen` |
| mutants caught by each level's own bench, partition / top | 85% of 30 (70% of 20 in control logic) | 93.3% / 90.0% (95% / 85%), the partition by its port bench, the top by the full-chip bench | 86.7% / 90.0% (85% / 90%), by the full-chip bench | release-column-2, release-top-1; 1.0 from make-signoff-3 |
| die area | 1,660,100 um2 (partition), 8,507,700 um2 (top) | 1,660,067 / 8,504,427 um2 | the same | `goals` |
| underruns and input stalls in the workload | 0 | 0 and 0 | 0 and 0 | bench `workload` |
| AXI4 use on the full 3840x2160p60 raster, read / write | about 55% | 54.1% / 54.0% over one whole frame, 2160 lines checked | 54.1% / 54.0% | raster-2 / raster-1 (`make raster`) |
| cells at synthesis, partition / top | at most 28,000 / 32,000 | 10,032 / 25,107 | 10,921 / 25,940 | `synth_cells` |
| standard cells placed, partition / top / whole design | about 72,000 in all | 16,553 / 41,073 / 107,285 | 18,931 / 43,894 / 119,618 | `placed_cells` |
| partition outline | about 1:1.9, 52% | core 918.24 x 1746.36 um, 1:1.90, 51.67% at synthesis | the same outline, 51.96% | utilization check |
| utilization after routing, partition / top | floorplan ranges | 58.6% / 88.0% | 60.0% / 88.0% | utilization check |
| static IR drop, partition / top | 1.0% / 2.0% | 0.052% / 0.702% | 0.067% / 0.695% | `ir` |
| grid current density | the kit's DC limits | worst 0.09 (partition), 0.40 (top) of the limit | worst 0.15 (partition), 0.32 (top) | current-density check |
| DRC (main and extra rules), LVS, antennas | clean | clean at both levels | clean at both levels | `drc`, `lvs`, `antenna` |

Power by component, in mW. The 1.0 and 1.1 figures average the whole
workload run of the full-chip bench (make-signoff-2 and make-signoff-6).
The 1.1.1 figures count sustained traffic (make-signoff-7): the top over
the workload run's measured frame, and each partition over two steady
frames of its port bench's workload run at the product's rates.

| component | top's own, 1.0 | top's own, 1.1 | top's own, 1.1.1 | each partition, 1.0 | each partition, 1.1 | each partition, 1.1.1 | whole design, 1.0 | whole design, 1.1 | whole design, 1.1.1 |
|---|---|---|---|---|---|---|---|---|---|
| clock | 9.26 | 8.06 | 8.23 | 3.93 | 2.61 | 2.62 | 25.0 | 18.50 | 18.70 |
| sequential | 18.48 | 12.34 | 15.31 | 6.17 | 3.33 | 3.60 | 43.2 | 25.67 | 29.70 |
| combinational | 5.75 | 6.09 | 10.49 | 1.14 | 1.13 | 1.45 | 10.3 | 10.59 | 16.28 |
| SRAM macros | | | | 5.25 | 5.25 | 7.27 | 21.0 | 20.99 | 29.08 |
| all | 33.50 | 26.49 | 34.03 | 16.49 | 12.31 | 14.93 | 99.47 | 75.75 | 93.75 |

In 1.1 the gates' enable logic at the top added 0.34 mW of combinational
power, against 6.14 mW saved in sequential power and 1.20 mW in the clock
tree, on the whole-run average.

## Building and testing

Required tools: the sign-off command `signoff` (1.6d), Verilator, Yosys,
OpenROAD and KLayout, and the synthesis, layout, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) names with their versions.
The kit is IHP SG13G2 from `$PDK_ROOT`; `$FLOW_HOME` gives its platform files.

```
make test          # CI: unit benches; the port bench on its deliberate faults; lock,
                   # design, bench, coverage and mutants of both levels; lock,
                   # design and bench of the metal revision on its patched RTL
                   # and bench; the bench's runs of the top and the revision in
                   # four states from X, and on a FIFO fault that they must
                   # fail; the partition through global placement with its
                   # floorplan check and equivalence; the top's floorplan check;
                   # the early sign-off of both levels and of the revision
make gds-top       # both levels from RTL to GDS on the updated kit
make kit-update    # the updated kit under build/kit_update, and its check
make signoff       # everything above, both whole sign-off runs, then the own
                   # checks on both layouts and their bad inputs
make release       # after make signoff: the release bars of the partition, then of
                   # the top, on the same layouts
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
scan chain files) are described in the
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

`signoff/pending` is empty. The items below are open because a sign-off
run failed on them, because no run has judged them, or because a run
outside the whole sign-off missed a bar.

- Release 1.2, not yet run on the third layout: the release runs of all
  three configurations. Release 1.2 is not declared.
- Two of the top's mutants survive the head's bench (25, a long counter,
  and 95, the packer's full-queue term), as the verification document
  explains. The checks that catch the earlier survivors 8, 91, 107 and 110
  rest on timing windows that a design change could close without a
  failing run: the second re-lock must cut line 0 inside column 0 (about
  50 beats in hand), and the AR stall must end between the compositor's
  take and release of column 3. The corners part with core resets in the
  last blank lines works out from the ports whether the core takes the
  line in progress, assuming a free-running raster since the last video
  reset. On its 20-line frames it never meets the one release (line 17
  taken as the line in progress) on which the raster-size mend changes
  the outcome.
- The two corners parts of the raster-size mend check the prefetch lead
  for window 0's lines 0 to 3 only, allow 8 beats beyond three lines for
  the message's lead over beat 0, and read `UPDATE` once, 1.5 us into
  line 0. The video-reset part never lets a frame start while the copies
  differ, and never meets a first frame that is not composed.
- An `UPDATE` set within about 40 ns of the video's start of blanking can
  reach the core copy a frame before the video copy, and an APB reset
  between a core reset's own copy and the video's start of blanking leaves
  the video copy on its old values until the next `UPDATE`. The
  specification states both. Prefetch and the compositor keep to the
  raster in both, but that frame is composed with the core copy's window
  table, `BACKGROUND` and `DRAM_BASE`. The race predates the raster-size
  mend, and closing it (one decision in the video domain for both copies)
  was left out.
- No bench run places a video reset in the last four beats of a line,
  where the core already holds the next line's message and may issue
  reads three lines ahead of it until the flush takes effect. The
  specification states the case from the RTL and a probe of the timing
  generator (beats-1); the top was not simulated there.
- The full-chip bench's output checker takes an unknown (X) word as a
  match, since it compares with a mask. Slot words never written since
  power-up pass it in simulation.
- The four-state runs are of the RTL, where an unknown `if` condition
  takes the `else` branch, so they can miss an X that a netlist would
  show; the gate-level four-state check covers the netlists. The
  partition's port bench and the unit benches run in two states only, so
  a register of `mvc_column` that loses a reset to 0 is seen only where
  the top's runs or the gate-level check reach it.
- The bench's simulation in the top's sign-off took 46.3 s
  (`rtl_simulation_s`, make-signoff-10), over its 40 s guideline, with the
  corners run at eleven parts and 366,456 core cycles; size-top-1 read
  38.3 s.
- Margins of the third top layout: setup is +0.070 ns (`m_axi_awready`
  into `u_axi.u_aw_out_gate`) where the flow's closure stage reads -0.017
  ns on another path (`u_sched.blank[10]`), and hold at the fast corner is
  +0.027 ns (`vin10_tdata[12]` into `u_column2`).
- The torn-count defect is tested at `mvc_regs`' ports, not by a check of
  the structure. The corners run's test of a read buffer chosen twice uses
  the bench's fast source (a frame every 57 us, where the defect report
  used 42 us), and its test of publication after a core reset never
  reaches W equal to R, since no window shows the input then; W equal to
  L and the one-move limit catch the defect there. Both parts' monitors
  of the read buffer and of line 4's bursts run in those parts only.
- The full-chip bench's model accepts either value of an `INPUT_ERRORS`
  bit after pixels before an input's first `tuser`, which the design sets;
  only the partition's port bench counts that pulse.
- The revision changes all 13 metal and via masks, because the router
  took the rerouted nets through every layer; a revision confined to
  fewer layers would cost fewer masks and has not been tried.
- The spare flops are left off the scan checks by name (`spare_*`), so a
  real flop with such a name would be left off too.
- The hand-off timing check passes any clock pin that only a tie cell
  drives (the spares'); a real flip-flop so tied would pass it too, and no
  bad input of that rule was made.
- The revision's sign-off counts 10 cells added (release-eco-1) though
  `frozen` passes on the base's layers and the change list finds every
  component unchanged; the figure was not looked into.

- Whole-design power over sustained traffic is 93.75 mW in 1.1.1 and
  95.09 mW on 1.2's third layout (make-signoff-10), above the target
  of 80 mW. 1.1 met the target as sign-off then measured it, averaged over
  the whole workload run, 55% of which comes before every window shows an
  input frame; on the unchanged design that figure is still 75.75 mW. Since
  1.1.1 both levels count sustained traffic only: the top over the
  workload's measured frame (34.03 mW of its own) and each partition over
  two steady frames of its port bench's workload run at the product's
  rates (14.93 mW, of which 7.27 mW is SRAM access). Meeting 80 mW there
  needs a design change.
- Three of the partition's mutants survive both benches: the clock
  inverted at the cell of the slot gate `u_packer2.g_slot[0]` (visible
  only within half a cycle), a constant bit of the `LONG_FRAME` decode in
  the packer's push (equivalent), and the write buffer's port-clash term,
  which only a forbidden slot and read in the same cycle reach
  ([verification](doc/verification.rst), Mutants).
- Three of the port bench's checks that a run reaches its cases (a pixel
  taken early at a frame's first burst, and write slots given during a skip
  wait with `wb_queue_high` set or with words queued) have not been seen to
  fail on a bad input ([verification](doc/verification.rst), Partition port
  bench).
- The top's closure upsizes the clock path of a partition that the tree
  leaves late. make-signoff-4 needed it (`u_column1` 0.575 ns late in the
  flat check), but in the released layout no partition was late, so the
  step has not yet acted on a layout that sign-off judged. The same holds
  for the closures' clock buffer upsizing and the top's useful skew, which
  found nothing to do in make-signoff-5's layouts (useful skew put in five
  buffers in p11-6).
- `runs/signoff.csv` keeps the rows of 1.0's ECO configurations from
  make-signoff-3; 1.1 has no such configurations.
- The stricter antenna deck that sign-off's notes give for hardened
  partitions is not part of `make signoff`. It was run by hand on 1.1's GDS
  of both levels (antenna-11) and found nothing; 1.1.1's layouts are the
  same.
