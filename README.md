# Hengelo-BF

Hengelo-BF is the multi-band compounding receive beamformer of a forward-looking sonar. It takes
pulse-compressed baseband samples for 64 elements in four subbands, forms 96 beams per band with a chirp-z
zoom on six complex multiply-accumulate lanes, detects them, and compounds the four bands into one 16-bit
image with per-pixel adaptive weights. It is built in IHP SG13G2 at 150 MHz as a top level, `hengelo_bf`,
holding four copies of one hardened partition, `band_beamformer`, and 16 SRAMs.

![Routed top level](doc/hengelo_bf_layout.png)

## Targets and results

Figures come from the commit and run named in the last column. "Open" means the figure is not yet signed off.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 6.666 ns | partition setup +0.453 ns, top setup +0.921 ns | scratch sign-off timing runs on the first routed layouts (runs/r02, runs/r03) |
| Hold, slow and fast corners | >= 0 ns | partition +0.069 ns, top +0.094 ns | same runs |
| Flat timing across the hierarchy | >= 0 ns | setup +0.500 ns, hold +0.046 ns (slow) | `make flat-timing` on commit 55e65ed's layouts |
| Throughput (range-bin cycles x lanes) | <= 6,144 | 1,024 x 6 = 6,144 | bench run `workload`, commit 81096e5 |
| Latency, last sample to first pixel | <= 160 cycles | 106 cycles | bench run `workload`, commit 81096e5 |
| Partition cells (planned size) | 56,000 | 42,757 synthesized, 47,674 routed | runs/r01, runs/r02 |
| Top cells (planned size) | 44,000 | 35,227 synthesized | doc/floorplan_top.rst |
| Utilization | 62% | partition 62.7%, top strip 63.1% | runs/r02, runs/r03 |
| Channels between partitions | <= 40 um | 39.84 um (middle), 37.80 um (rows) | doc/floorplan_top.rst |
| Outline | block 3:2, partition about 2:1 | block 3,446.88 x 2,302.02 um (1.50:1), partition 1,638.72 x 888.30 um (1.84:1) | doc/floorplan.rst, doc/floorplan_top.rst |
| Static IR drop | partition 2%, top 1% | open | sign-off `ir` |
| RC correlation before routing | within 5% per signal layer | within 3.4% on Metal2 to Metal5 (partition) | `make band-correlation`, runs/r02 |
| Stage margins, global route to sign-off | within 0.3 ns | within 0.153 ns (partition) | `make band-margins`, runs/r02 |
| Router DRC violations | 0 | 0 at both levels | runs/r02, runs/r03 |
| Sign-off | SIGNOFF PASS at both levels | open | see "Status" |

## Status

Closed and open items are kept here and in `signoff/pending`. See "Status" at the end of this file for the
latest whole sign-off run.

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
