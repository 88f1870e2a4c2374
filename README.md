# Hengelo-BF

Hengelo-BF is the multi-band compounding receive beamformer of a forward-looking sonar. It takes
pulse-compressed baseband samples for 64 elements in four subbands, forms 96 beams per band with a chirp-z
zoom on six complex multiply-accumulate lanes, detects them, and compounds the four bands into one 16-bit
image with per-pixel adaptive weights. It is built in IHP SG13G2 at 150 MHz as a top level, `hengelo_bf`,
holding four copies of one hardened partition, `band_beamformer`, and 16 SRAMs.

![Routed top level with supply nets hidden, made by make picture-top (flow/hengelo_bf/picture.tcl)](doc/hengelo_bf_layout.png)

## Targets and results

Figures come from the commit and run named in the last column; `runs/` has the records. Sign-off runs r10
(partition, commit 3f448f3) and r11 (top, commit 6058b35) are on the layouts built from the frozen RTL.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, extracted | 6.666 ns | partition setup +0.423 ns, top +0.538 ns | sign-off slack, runs r10 and r11 |
| Hold, slow and fast corners | >= 0 ns | partition +0.077 ns, top +0.077 ns | sign-off slack, runs r10 and r11 |
| Scan shift, 40 ns | closes | setup +14.6 ns partition, +28.5 ns top; hold as above | sign-off slack in mode shift, runs r10 and r11 |
| Flat timing across the hierarchy | >= 0 ns | setup +0.431 ns, hold +0.070 ns; across the partition edge +1.904 / +0.231 ns | `make flat-timing` on the layouts of r10 and r11 |
| Reset assertion into the SRAMs | timed | no register clear reaches an enabled SRAM input (5 enable flops) | `make flat-timing`, design review R11 |
| Throughput, range-bin cycles x lanes | <= 6,144 | 1,024 x 6 = 6,144 | sign-off goals, run r11 |
| Latency, last sample to first pixel | <= 160 cycles | 106 cycles | sign-off goals, run r11 |
| Partition cells, planned size | 56,000 (x1.5) | 42,985 synthesized | sign-off size, run r10 |
| Top cells, planned size | 44,000 (x1.5) | 35,134 synthesized | sign-off size, run r11 |
| Utilization | 62% | partition 62.6%, top strip 63.1% | `make band-check`, `make hengelo-check` on r10 and r11 |
| Channels between partitions | <= 40 um | 39.84 um middle, 37.80 um between rows | doc/floorplan_top.rst |
| Outline | block about 3:2, partition about 2:1 | block 3,446.88 x 2,302.02 um (7.935 mm2, 1.50:1), partition 1,638.72 x 888.30 um (1.456 mm2, 1.84:1) | sign-off figures, runs r10 and r11 |
| Static IR drop | 2% partition, 1% top | 0.12% (1.4 mV) partition, 0.08% (1.0 mV) top | sign-off `ir`, runs r10 and r11 |
| RC correlation before routing | within 5% per signal layer | within 4.6% (partition), 2.6% (top) on Metal2 to Metal5 | `make band-correlation`, `make hengelo-correlation` |
| Stage margins, global route to sign-off | within 0.3 ns | within 0.102 ns (partition), 0.207 ns (top), estimates from the extraction rules | `make band-margins`, `make hengelo-margins` against r10 and r11 |
| Router and kit DRC | 0 | 0 at both levels | runs r10 and r11 |
| Coverage, lines and branches | 90% | 99.6% and 98.1% (top bench) | sign-off coverage, run r11 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 29 and 18, partition 26 and 19 | sign-off mutants, runs r10 and r11 |
| Power on the workload | | 62.3 mW per partition, 270.8 mW for the block | sign-off power, runs r10 and r11 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | runs r10 and r11 |

## Status

Both levels are signed off on the frozen RTL: `band_beamformer` by run r10 and `hengelo_bf` by run r11, each SIGNOFF
PASS, with figures recorded in `runs/signoff.csv`. The RTL is frozen at commit 280c77f (see the specification);
design review R10 to R12 and the runs that led to the freeze are in `runs/r09_review_cases.rst`. The project's own
checks passed on the same layouts: scan shift through all 24 chains, flat timing in both modes at both corners with
the clock-tree and reset checks, equivalence of each level's final netlist to its RTL, RC correlation and stage
margins at both levels, and the floorplan checks. What stays open or departs from the plan (the first four stand in
`signoff/pending` as the project's own rows, which sign-off does not judge):

- The top's global route ends with 4 tracks of overflow on 4 edges just below the lower partitions' south pins,
  which the detailed router resolves (0 violations). Design review R7 asks for none.
- The kit's extra DRC rules and density are not checked at the top. The extra rules ran in the partition's run.
- LANES stays 6, against the plan's rule to pick the value nearest 28,000 cells per partition (LANES = 3); see
  Sizing in the specification and design review R9.
- The partition has 42,985 synthesized cells against the requirements' estimate of 28,000, and the top 35,134
  against 22,000. The locked limits plan 56,000 and 44,000, twice the estimates, so sign-off's size check passes.
  The block is about 202,000 cells as signed off (r11), against the estimate of 134,000.
- The middle channel plans 114 of its 166 vertical tracks beside the lower row's pins (70%, against the plan's
  half). About 100 nets cross the lower partitions on TopMetal1 between their supply straps.
- The flow's own repair at global route estimates from the layer values alone, which read up to 0.56 ns pessimistic
  at the top against sign-off. The stage timing that judges the margins takes the extraction rules.
- Mutants that survive and that no test at the ports can show are listed with their reasons in runs r10 and r11.
- The layout flow reruns its stages by file dates, not by content.

`make ci` from a clean checkout of commit 7bec46d (through `.ci/run`, with an empty HOME) passed all 18 steps in 26
minutes, and its layouts of both levels are identical to the signed-off ones (final DEF compared).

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

It runs the model's self-test, the testbench through sign-off's bench check at both levels, mutants and coverage at
both levels, both flows at full size through detailed routing with the layout checks (constraints, macros,
supplies, routing and slack), the floorplan checks, equivalence of each level's final netlist against its RTL, the
scan shift simulations, flat timing across the hierarchy and `signoff run --early` on each level. It prints one line
per step and ends with `N passed, N failed`.
