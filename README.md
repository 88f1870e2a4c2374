# Hengelo-BF

Hengelo-BF is the multi-band compounding receive beamformer of a forward-looking sonar. It takes
pulse-compressed baseband samples for 64 elements in four subbands, forms 96 beams per band with a chirp-z
zoom on six complex multiply-accumulate lanes, detects them, and compounds the four bands into one 16-bit
image with per-pixel adaptive weights. It is built in IHP SG13G2 at 150 MHz as a top level, `hengelo_bf`,
holding four copies of one hardened partition, `band_beamformer`, and 16 SRAMs.

![Routed top level](doc/hengelo_bf_layout.png)

## Targets and results

Figures come from the commit and run named in the last column; `runs/` has the records.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, extracted | 6.666 ns | partition setup +0.365 ns, top +0.555 ns | sign-off slack, runs r07 and r08 |
| Hold, slow and fast corners | >= 0 ns | partition +0.067 ns, top +0.090 ns | sign-off slack, runs r07 and r08 |
| Flat timing across the hierarchy | >= 0 ns | setup +0.361 ns, hold +0.166 ns, across the partition edge +1.926 / +0.582 ns (slow corner) | `make flat-timing` on the layouts of runs r07 and r08 |
| Throughput, range-bin cycles x lanes | <= 6,144 | 1,024 x 6 = 6,144 | sign-off goals, run r08 |
| Latency, last sample to first pixel | <= 160 cycles | 106 cycles | sign-off goals, run r08 |
| Partition cells, planned size | 56,000 (x1.5) | 42,648 synthesized | sign-off size, run r07 |
| Top cells, planned size | 44,000 (x1.5) | 35,254 synthesized | sign-off size, run r08 |
| Utilization | 62% | partition 62.7%, top strip 63.1% | runs r02 and r03 |
| Channels between partitions | <= 40 um | 39.84 um middle, 37.80 um between rows | doc/floorplan_top.rst |
| Outline | block about 3:2, partition about 2:1 | block 3,446.88 x 2,302.02 um (1.50:1), partition 1,638.72 x 888.30 um (1.84:1) | doc/floorplan.rst, doc/floorplan_top.rst |
| Static IR drop | 2% partition, 1% top | both pass sign-off `ir` | runs r07 and r08 |
| RC correlation before routing | within 5% per signal layer | within 3.4% on Metal2 to Metal5 (partition) | `make band-correlation`, run r02 |
| Stage margins, global route to sign-off | within 0.3 ns | within 0.153 ns (partition) | `make band-margins`, run r02 |
| Router DRC violations | 0 | 0 at both levels | runs r02 and r05 |
| Power on the workload | | 63.3 mW per partition, 275.1 mW for the block | sign-off power, runs r07 and r08 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | runs r07 and r08 |

## Status

Both levels are signed off: `band_beamformer` by run r07 (commit 0c58cf8) and `hengelo_bf` by run r08 (commit
68274bc), each SIGNOFF PASS, with figures recorded in `runs/signoff.csv`. The project's own checks
passed on the same layouts: scan shift through all 24 chains, flat timing, equivalence of each level's final
netlist to its RTL, RC correlation of the partition and the four-state simulation after reset. What stays open or departs from the plan:

- The top's global route leaves 4 tracks of overflow on 4 edges, which the router resolves (0 violations).
- The middle channel plans 114 of its 166 vertical tracks beside the lower row's pins (70%, against the plan's
  half). About 100 nets cross the lower partitions on TopMetal1 between their supply straps.
- Each line buffer has one VDD strap on TopMetal2 across it, where design review R8 asked for two. Sign-off's
  grid and IR checks pass.
- The kit's extra DRC rules and density are not checked at the top. The extra rules ran in the partition's run.
- LANES stays 6, against the plan's rule to pick the value nearest 28,000 cells per partition (LANES = 3); see
  Sizing in the specification and design review R9. The block is about 226,000 cells as placed, against the
  requirements' estimate of 134,000.
- Found by reasoning and not covered: after a partition reset, band_input takes a sample with no `smp_first`
  as element 0, where the interface specification says it is dropped. The top never sends such a sample.
- Stage margins and RC correlation were measured on the partition only.
- The layout flow reruns its stages by file dates, not by content.
- `make ci` passed all 13 steps in 17 minutes on the built layouts of runs r07 and r08 (flows up to date, so not
  rerun). It has not been run from a clean checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/` | `cases/` vectors written by the model, `scan/` the scan chain tracer, `test_model.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | technology set-up generator, floorplan, grid, scan and clock-tree scripts for each level |
| `scripts/` | floorplan check, RC correlation, stage margins, flat timing, CI driver |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, floorplan, design review |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Required tools

The sign-off command `signoff` is required: only its SIGNOFF PASS counts as signed off. Synthesis, the layout
flow (OpenROAD-flow-scripts in `$FLOW_HOME`), the simulator and the equivalence checker are named in
`tools/README.rst`. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`. Python 3 with NumPy runs the model.

## Building

`build/` holds every result and may be a link to a scratch disk. From a clean checkout:

    make handoff          # both levels from RTL to GDS, with the partition's views
    make signoff          # whole sign-off of both levels and the project's own checks

The partition's hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) land in
`build/band_beamformer/handoff/`, the top's in `build/hengelo_bf/results/`.

## Test

The CI command is:

    $ make ci

It runs the model's self-test, the testbench through sign-off's bench check at both levels, both flows at full
size through detailed routing with the layout checks (constraints, macros, supplies, routing and slack), the
floorplan checks, equivalence of each level's final netlist against its RTL, and `signoff run --early` on each
level. It prints one line per step and ends with `N passed, N failed`.
