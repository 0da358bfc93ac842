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

![Routed partition: write-buffer and line-cache SRAM pairs facing their channels](doc/img/mvc_column.png)

**Status: not signed off.** Both levels are routed to GDS, and each has had a
whole sign-off run. Neither run gave SIGNOFF PASS: see Open items. The RTL is
not frozen yet.

## Targets and results

The layout figures come from two whole sign-off runs, recorded in
[runs/](runs/README.rst): so-column-1 on the partition (its RTL is
unchanged since commit `11418c0`; layout from the flow of commit `3c6e9aa`)
and so-top-1 on the top (RTL and layout of commit `86af092`). Both ran
with the bench as later committed in `1806934`. The bench figures come from
the sign-off bench check at commit `245ee9e`. Timing is signed off
with extracted parasitics, 5% derates and the specification's uncertainty.

| target | limit | measured | run |
|---|---|---|---|
| `clk_core`, partition | 8.695 ns, slow and fast | setup +0.967 ns (slow), hold +0.079 ns (fast) | so-column-1 |
| `clk_core`, `clk_video`, `clk_apb`, top | 8.695, 13.468, 20.0 ns | setup +0.334 ns, hold +0.080 ns, all modes and corners | so-top-1 |
| scan shift, both levels | 40 ns | met at both levels | so-column-1, so-top-1 |
| port registers near the mean clock arrival | 300 ps | 0.18 ns (partition), 0.255 ns (top) | so-column-1, top-r7 |
| underruns in the workload | 0 | 0 | bench `workload` |
| input stalls in the workload | 0 | 0 | bench `workload` |
| output lines checked | at least 16 | 16 | bench `workload` |
| AXI4 use, read and write | about 55% | 45% each on the bench's small raster (56% within active lines) | bench `workload` |
| `OUTSTANDING_READS` | 8 to 32 | 32, rides out 7.2 us of read latency | runs/first_synthesis.rst |
| cells, partition / top | 14,000 / 16,000 planned | 10,503 / 22,900 | so-column-1, runs/first_synthesis.rst |
| partition outline | about 1:1.9, 52% | core 918.24 x 1746.36 um, 1:1.90, 51.95% | runs/column_floorplan.rst |
| static IR drop, partition / top | 1.0% / 2.0% | 0.067% / 0.11% (feed over all straps, see Open items) | so-column-1, so-top-1 |
| DRC, LVS, antennas | clean | clean at both levels | so-column-1, so-top-1 |

## Building and testing

Required tools: the sign-off command `signoff` (1.6d), Verilator, Yosys,
OpenROAD and KLayout, and the synthesis, layout, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) names with their versions.
The kit is IHP SG13G2 from `$PDK_ROOT`; `$FLOW_HOME` gives its platform files.

```
make test          # CI: unit benches; lock, design, bench, coverage and mutants of
                   # both levels; the partition through global placement with its
                   # floorplan check and equivalence; the early sign-off of both levels
make gds-column    # the partition from RTL to GDS and its abstract
make gds-top       # the top on the partition's abstract
make model         # the Murphi models of the read side (outside CI, needs rumur)
signoff run signoff/mvc_column.toml    # then signoff/mvc_top.toml
```

`build/` holds every result and is never committed. CI runs `.ci/run`,
which calls `make test`.

## Documents

- [Specification](doc/specification.rst): formats, units, pipelines, resets,
  floorplan and budgets
- [Interface](doc/interface.rst): ports and registers
- [Constraints](doc/constraints.rst), [integration notes](doc/integration.rst),
  [design review](doc/design_review.rst), [verification](doc/verification.rst),
  [protocol models](doc/models.rst)
- [Runs](runs/README.rst): the table of runs and a record of each run that
  decided something; [flow](flow/README.rst)

## Open items

These stand in [signoff/pending](signoff/pending) with their figures.

- The partition's whole run failed gate-level simulation on every run: an
  assertion in the top's RTL saw the partitions' outputs before any reset
  had acted. The bench's reset sequence now gives every reset an edge before
  the first clock (commit `245ee9e`), which passes from random and all-ones
  starts on RTL; the gate-level check has not been run again.
- The top's `levels` check needs a partition run that passes whole, and
  `runs/signoff.csv` (the `record` check) has not been written. The top's
  `rtl` check failed on 17 registers because its layout predates a later
  RTL change, and its DRC had not finished when this landed
  ([runs/signoff_top_first.rst](runs/signoff_top_first.rst)).
- Not yet done: the hand-off views in the Makefile, `make signoff`, the
  project's own scripts (flat timing across the hierarchy, scan shift
  simulation, four-state simulation, current density of the grids,
  utilization and skew across levels), the feed points of the top's grid as
  the plan places them (the IR figures above feed every strap), RTL freeze
  and the kit update ECO.
