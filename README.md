# Hengelo-BF

Hengelo-BF is the multi-band compounding receive beamformer of a forward-looking sonar. It takes
pulse-compressed baseband samples for 64 elements in four subbands, forms 96 beams per band with a chirp-z
zoom on three complex multiply-accumulate lanes, detects them, and compounds the four bands into one 16-bit
image with per-pixel adaptive weights. It is built in IHP SG13G2 at 150 MHz as a top level, `hengelo_bf`,
holding four copies of one hardened partition, `band_beamformer`, and 16 SRAMs.

![Routed top level with supply nets hidden, made by make picture-top (flow/hengelo_bf/picture.tcl)](doc/hengelo_bf_layout.png)

## Targets and results

Figures come from the commit and run named in the last column; `runs/` has the records. Sign-off runs r16 and r19
(partition, layouts of commits 3626648 and 17e8aec, identical) and r21 (top, layout of commit 395a323) are on the
layouts built from the RTL frozen at LANES = 3 (commit 9c1dff7).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, extracted | 6.666 ns | partition setup +0.451 ns, top +0.578 ns | sign-off slack, runs r19 and r21 |
| Hold, slow and fast corners | >= 0 ns | partition +0.082 ns, top +0.090 ns (fast corner) | sign-off slack, runs r19 and r21 |
| Scan shift, 40 ns | closes | setup +14.5 ns partition, +28.2 ns top; hold as above | sign-off slack in mode shift, runs r19 and r21 |
| Flat timing across the hierarchy | >= 0 ns | func setup +0.494 ns (slow), hold +0.079 ns (fast); across the partition edge +2.267 / +0.175 ns | `make flat-timing` on the layouts of r19 and r21 |
| Reset assertion into the SRAMs | timed | no register clear reaches an enabled SRAM input (5 enable flops) | `make flat-timing` on r19 and r21, design review R11 |
| Throughput, range-bin cycles x lanes | <= 6,144 | 2,048 x 3 = 6,144 | sign-off goals, run r21 |
| Latency, last sample to first pixel | <= 160 cycles | 106 cycles, also from A(r) in every bench run | sign-off goals, run r21 |
| Partition size | about 28,000 cells | 26,524 synthesized, 30,022 placed (fill excluded) and 3 SRAMs | runs r16 and r19 |
| Top size | about 36,000 cells (corrected in the specification) | 35,375 synthesized, 40,753 placed and 4 SRAMs | run r21 |
| Block size | about 134,000 cells and 16 SRAMs as placed | 160,841 placed (4 x 30,022 + 40,753) and 16 SRAMs; 138,353 logic cells synthesized | runs r19 and r21 |
| Utilization | 62% | partition 62.0%, top strip 62.3% | sign-off and `make hengelo-check`, runs r19 and r21 |
| Channels between partitions | <= 40 um | 39.84 um middle, 37.80 um between rows | doc/floorplan_top.rst |
| Outline | block about 3:2, partition about 2:1 | block 3,037.92 x 2,022.30 um (6.144 mm2, 1.50:1), partition 1,434.24 x 718.20 um (1.030 mm2, core 2.00:1) | sign-off figures, runs r19 and r21 |
| Global route overflow | none (design review R7) | 0 at both levels | flow logs of the r19 and r21 layouts |
| Static IR drop | 2% partition, 1% top | 0.107% (1.28 mV) partition, 0.057% (0.69 mV) top | sign-off `ir`, runs r19 and r21 |
| RC correlation before routing | within 5% per signal layer, R and C | partition within 3.6% (Metal2 to Metal5), top within 4.8% (Metal2 to TopMetal1, Metal5 capacitance the largest); no Metal1 wire at either level | `make band-correlation`, `make hengelo-correlation` on r19 and r21 |
| Stage margins, global route to sign-off | within 0.3 ns | partition within 0.160 ns; top func within 0.289 ns, 2 shift endpoints open at up to 0.360 ns | `make band-margins`, `make hengelo-margins` against r19 and r21 |
| Router and kit DRC | 0 | 0 at both levels; the kit's extra rules at the top: see Status | runs r19 and r21 |
| Antennas, diodes counted by layer | none over 1.1 x the rule | 0 gates marked at either level | `make antenna-band`, `make antenna-top`, run r23 |
| Coverage, lines and branches | 90% | top 99.6% and 99.4%, partition 99.6% and 99.3% | sign-off coverage, runs r19 and r21 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 28 and 19, partition 29 and 20 | sign-off mutants, runs r19 and r21 |
| Power on the workload | | 37.1 mW per partition, 165.8 mW for the block | sign-off power, runs r19 and r21 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | runs r19 and r21 |

## Status

Both levels are signed off at LANES = 3: `band_beamformer` by runs r16 and r19 and `hengelo_bf` by run r21, each
SIGNOFF PASS, with figures recorded in `runs/signoff.csv`. The RTL was reopened from its LANES = 6 freeze for the lane
count alone and frozen again at commit 9c1dff7 (see the specification). Design review of the change to LANES = 3 is
in `doc/design_review.rst` (R13 to R16). What stays open or departs from the plan (the first three stand in
`signoff/pending` as the project's own rows, which sign-off does not judge):

- Stage margins at the top: 2 of the 100 worst shift setup endpoints at the slow corner (`scan_out[18]` and
  `scan_out[14]`, with over 29 ns of slack) read up to 0.360 ns below sign-off at global route. Every func endpoint
  is within 0.289 ns since the top's global route loads the slow corner alone (run r21). Global route reads the clock
  into the partition and the output buffer into the pin slower than extraction, and the ports' reference register,
  chosen by mean clock arrival in each session, differs.
- The top is 35,375 synthesized cells against the requirements' estimate of 22,000. The specification corrects
  the top's planned size by unit (the compounder's four window-statistics units, prefetch slots and divider).
- The kit's extra DRC rules are left out of the top's routine sign-off, which leaves them out above 10,000 cells;
  they run once on the final top layout with their own output folder. On the layout of run r21 they passed (run r22, 168 minutes on one core, density not checked).
- The top's global-route repair has the router's crosstalk cures off, since with the slow corner loaded they
  buffered 12,446 nets over the partitions; no sign-off check looks at crosstalk noise.
- The top's Metal5 capacitance reads 4.8% below extraction in the flow, inside the 5% limit but close to it.
- The passage plan counts the middle channel at 69% of its tracks beside the lower row's pins, above the plan's
  half, while the routed top uses at most 42% there (`make hengelo-check`).
- Mutants that survive and that no test at the ports can show are listed with their reasons in runs r13 and r14.
- The clock-gate idle check runs in the extra benches only, since the sign-off bench may not bind inside the
  design, and so does not count at a release.
- The stricter antenna check takes 34 minutes at the top and is not part of CI.

`make ci` from a clean checkout of commit bbf0a8b (through `.ci/run`, with an empty HOME) passed all 20 steps in
34 minutes beside the extra DRC run, and its layouts of both levels are identical to the signed-off ones of runs r19
and r21 (final DEF compared).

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
| `doc/` | specification, interface, floorplan, design review, technology and flow set-up (`doc/technology.rst`) |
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

Each level's hand-off views (GDS, LEF abstract, Liberty per corner, netlist, SPEF per corner, SDC per mode) land in
`build/band_beamformer/handoff/` and `build/hengelo_bf/handoff/`; `make check-views` reads them back.

## Test

The CI command is:

    $ make ci

It runs the model's self-test, the testbench through sign-off's bench check at both levels, mutants and coverage at
both levels, both flows at full size through detailed routing with the layout checks (constraints, macros,
supplies, routing and slack), the floorplan checks, equivalence of each level's final netlist against its RTL, the
scan shift simulations, flat timing across the hierarchy, the four-state check, the stricter antenna check's two probes and
`signoff run --early` on each level. Each run starts in a new build folder under `/var/cache`. It prints one line per step and ends with
`N passed, N failed`.
