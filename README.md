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

![Routed top: four partitions above the south band of the top's units](doc/img/mvc_top.png)

**Status: both levels give SIGNOFF PASS** on the frozen RTL: the partition
in run so-column-2 and the top in run so-top-3, and the project's own checks
pass on the same layouts. One `make signoff` from a clean checkout of
`28166b8` (run make-signoff-1) then rebuilt both levels and gave SIGNOFF
PASS for the partition and the top, and every own check and bad-input test
passed. One target of the specification that the sign-off command judges
more loosely is missed by 25 ps (see Open items). The kit update is not
taken yet.

## RTL freeze

The RTL was frozen at commit `27765f2`, the last change to `rtl/`, with
the bench of `245ee9e`. Both levels were routed and signed off on it. A
later change to `rtl/` or `tb/` needs a reason from a report, a review or a
failing test, written in its commit message.

## Targets and results

The figures come from the whole sign-off runs so-column-2 (partition,
layout of column-r6) and so-top-3 (top, the closure stage's layout at
`7002684`), both on the frozen RTL, and from the project's own checks on
the same layouts. A clean checkout of `519cdb0` rebuilt both layouts byte
for byte. The [runs table](runs/README.rst) lists them. Timing is
signed off with extracted parasitics, 5% derates and the specification's
uncertainty.

| target | limit | measured | run |
|---|---|---|---|
| `clk_core`, partition | 8.695 ns, slow and fast | setup +0.967 ns (slow), hold +0.079 ns (fast) | so-column-2 |
| `clk_core`, `clk_video`, `clk_apb`, top | 8.695, 13.468, 20.0 ns | setup +0.024 ns, hold +0.049 ns, all modes and corners | so-top-3 |
| scan shift, both levels | 40 ns | met at both levels | so-column-2, so-top-3 |
| port registers near the mean clock arrival | 300 ps (sign-off's bar with macros 500 ps) | 0.184 ns (partition), 0.325 ns (top, missed) | so-column-2, so-top-3 |
| partition registers against the top's, flat | 300 ps | -0.10 to +0.11 ns | flat check on so-top-3 |
| flat timing between registers of both levels | no negative slack | met in func and shift, slow and fast | flat check on so-top-3 |
| underruns in the workload | 0 | 0 | bench `workload` |
| input stalls in the workload | 0 | 0 | bench `workload` |
| output lines checked | at least 16 | 16 | bench `workload` |
| AXI4 use, read and write | about 55% | 45% each on the bench's small raster (56% within active lines) | bench `workload` |
| AXI4 use on the full 3840x2160p60 raster, read / write | about 55% | 54.1% / 54.0% over one whole frame, 2160 lines checked | raster-1 (`make raster`) |
| underruns and input stalls on the full raster | 0 | 0 and 0 | raster-1 (`make raster`) |
| `OUTSTANDING_READS` | 8 to 32 | 32, rides out 7.2 us of read latency | runs/first_synthesis.rst |
| cells, partition / top | 14,000 / 16,000 planned | 10,503 / 24,351 at synthesis | so-column-2, so-top-3 |
| partition outline | about 1:1.9, 52% | core 918.24 x 1746.36 um, 1:1.90, 51.96% | utilization check |
| utilization after routing, partition / top | floorplan ranges | 58.6% / 87.6% | utilization check |
| static IR drop, partition / top | 1.0% / 2.0% | 0.067% / 0.707% (top fed at the west and east ends of its TopMetal2 straps) | so-column-2, so-top-3 |
| grid current density | the kit's DC limits | worst 0.18 (partition), 0.43 (top) of the limit | current-density check |
| DRC (main and extra rules), LVS, antennas | clean | clean at both levels | so-column-2, so-top-3 |

## Building and testing

Required tools: the sign-off command `signoff` (1.6d), Verilator, Yosys,
OpenROAD and KLayout, and the synthesis, layout, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) names with their versions.
The kit is IHP SG13G2 from `$PDK_ROOT`; `$FLOW_HOME` gives its platform files.

```
make test          # CI: unit benches; lock, design, bench, coverage and mutants of
                   # both levels; the partition through global placement with its
                   # floorplan check and equivalence; the early sign-off of both levels
make gds-top       # both levels from RTL to GDS, the partition's abstract between
make signoff       # the whole sign-off of the partition, then of the top, then
                   # own-checks and test-own-checks (about 1.5 hours)
make own-checks    # the project's own checks on the sign-off runs' layouts
make handoff       # GDS, netlists, SPEF, SDC and the partition's LEF and Liberty
make model         # the Murphi models of the read side (outside CI, needs rumur)
```

`build/` holds every result and is never committed. CI runs `.ci/run`,
which calls `make test`. A clean checkout rebuilt both levels' DEF files
and the partition's views byte for byte equal to those of the runs above,
and GDS files equal in every shape.

The project's own checks (scan shift through every chain, four-state
simulation after reset, flat timing across both levels, utilization and
current density of the grids) are described in the [verification document](doc/verification.rst).
Each has a target that gives it a bad input and passes only when it fails.

## Documents

- [Specification](doc/specification.rst): formats, units, pipelines, resets,
  floorplan and budgets
- [Interface](doc/interface.rst): ports and registers
- [Constraints](doc/constraints.rst), [integration notes](doc/integration.rst)
  (with the hand-off views), [design review](doc/design_review.rst),
  [verification](doc/verification.rst), [protocol models](doc/models.rst)
- [Runs](runs/README.rst): the table of runs and a record of each run that
  decided something; [layout flow](flow/README.rst); [tools](tools/README.rst)

![Routed partition: write-buffer and line-cache SRAM pairs facing their channels](doc/img/mvc_column.png)

## Open items

These stand in [signoff/pending](signoff/pending) with their figures.

- The top's `clk_core` port registers reach 0.325 ns from the mean clock
  arrival in `func` at the slow corner (so-top-3), against the
  specification's 0.3 ns. Sign-off's bar with macros is 0.5 ns and passes.
  They are the AXI4 pin registers, which sit late on the tree, and the AXI4
  input paths, with 0.024 ns of setup left, lean on that.
- The locked planned sizes (28,000 and 32,000 cells) are twice the
  requirements' estimates of 14,000 and 16,000.
- The kit update (banned delay and wide AOI/OAI cells, higher wire
  capacitance) has not been taken. The closure stage and hold repair use
  delay cells, which the update bans.
- The GDS files carry their time of writing, so a rebuild differs from
  them in the header alone.
