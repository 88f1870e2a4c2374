# Hengelo-BF

Hengelo-BF is the multi-band compounding receive beamformer of a forward-looking sonar. It takes
pulse-compressed baseband samples for 64 elements in four subbands, forms 96 beams per band with a chirp-z
zoom on three complex multiply-accumulate lanes, detects them, and compounds the four bands into one 16-bit
image with per-pixel adaptive weights. It is built in IHP SG13G2 at 150 MHz as a top level, `hengelo_bf`,
holding four copies of one hardened partition, `band_beamformer`, and 16 SRAMs.

![Routed top level with supply nets hidden, made by make picture-top (flow/hengelo_bf/picture.tcl)](doc/hengelo_bf_layout.png)

## Targets and results

Figures are those of release 1.1 and come from the run named in the last column; `runs/` has the records. The
layouts are those of sign-off runs r43 (partition) and r44 (top), both SIGNOFF PASS, built from commit 285837b.
Release 1.0's figures are in `runs/signoff.csv` history and in the records of runs r19 to r35.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, extracted | 6.666 ns | partition setup +0.415 ns, top +0.395 ns | sign-off slack, runs r43 and r44 |
| Hold, slow and fast corners | >= 0 ns | partition +0.095 ns, top +0.090 ns (fast corner) | sign-off slack, runs r43 and r44 |
| Scan shift, 40 ns | closes | setup +13.9 ns partition, +27.1 ns top; hold as above | sign-off slack in mode shift, runs r43 and r44 |
| Hold tolerance at the top's ports | >= 0.2 ns at the fast corner | every port against a -0.2 ns hold budget; least tolerance 0.251 ns (`pix_data[2]`) by `make port-hold`; 0.190 ns at `pix_data[2]` by flat timing | sign-off slack r44, `make port-hold` and `make flat-timing` on r44 |
| Flat timing across the hierarchy | >= 0 ns | func setup +0.407 ns (slow); hold -0.010 ns (fast) at `pix_data[2]` against its -0.2 ns budget, every other endpoint met; across the partition edge +2.369 / +0.160 ns | `make flat-timing` on the layouts of r43 and r44 |
| Reset assertion into the SRAMs | timed | no register clear reaches an enabled SRAM input (5 enable flops) | `make flat-timing` on r43 and r44 |
| Core reset into the partitions, flat | timed in clk | setup and hold met in every partition with coupling doubled and removed (least hold +0.961 ns) | `make flat-timing` on r43 and r44 |
| Throughput, range-bin cycles x lanes | <= 6,144 | 2,048 x 3 = 6,144 | sign-off goals, run r44 |
| Latency, last sample to first pixel | <= 160 cycles | 106 cycles, also from A(r) in every bench run | sign-off goals, run r44 |
| Workload power, typical corner | <= 149 mW (release 1.1) | 144.13 mW for the block (165.84 at release 1.0), 31.65 mW per partition (37.10) and 17.53 mW of the top's own cells | sign-off power, runs r43 and r44 |
| Partition size | about 28,000 cells | 25,897 standard cells synthesized, 29,182 placed (fill excluded) and 3 SRAMs | run r43 |
| Top size | about 36,000 cells (corrected in the specification) | 35,320 standard cells synthesized, 40,884 placed and 4 SRAMs | run r44 |
| Block size | about 134,000 cells and 16 SRAMs as placed | 157,612 placed (4 x 29,182 + 40,884) and 16 SRAMs; 138,908 standard cells synthesized | runs r43 and r44 |
| Utilization | 62% | partition 61.3% (die held at its area goal's floor), top strip 62.0% | `make band-check`, `make hengelo-check` on r43 and r44 |
| Channels between partitions | <= 40 um | 39.84 um middle, 37.80 um between rows | doc/floorplan_top.rst |
| Outline | block about 3:2, partition about 2:1 | block 3,000.48 x 2,003.40 um (6.011 mm2, 1.50:1), partition 1,415.52 x 706.86 um (1.0006 mm2, core 2.01:1) | runs r43 and r44 |
| Die area goal | partition 1.00 to 1.04 mm2, block 5.96 to 6.20 mm2 | 1,000,570 um2 and 6,011,160 um2 | sign-off goals, runs r43 and r44 |
| Global route overflow | none (design review R7) | 0 at both levels | flow logs of the r43 and r44 layouts |
| Static IR drop | 2% partition, 1% top | 0.099% (1.19 mV) partition, 0.050% (0.60 mV) top | sign-off `ir`, runs r43 and r44 |
| RC correlation before routing | within 5% per signal layer, R and C | partition within 1.6% (Metal2 to Metal5), top within 2.5% (Metal2 to TopMetal1); no Metal1 wire at either level | `make band-correlation`, `make hengelo-correlation` on r43 and r44 |
| Stage margins, global route to sign-off | within 0.3 ns | partition: 5 endpoints beyond, at up to 0.713 ns (global route optimistic on the configuration read multiplexer), the other 95 within 0.071 ns; top func within 0.125 ns, 3 shift endpoints beyond at up to 0.447 ns | `make band-margins`, `make hengelo-margins` against r43 and r44 |
| Nets into the partitions, crosstalk | not judged by sign-off | 334 nets; 14 above the 0.24 V glitch rule as judged by load class (worst 0.486 V, `u_band2/cfg_addr[1]`), one of them the core reset into `u_band2` and `u_band3` (0.298 V); setup +0.634 ns with every coupling doubled, hold +0.027 ns with it removed | `make crosstalk-report` on r44 |
| Top Liberty views against flat timing | within 5% of the period per port group | within 0.042 ns on every group with an arc; `rst_n`, `presetn` and `paddr[1:0]` carry none, each with its reason | `make check-views-timing` on r44 |
| Router and kit DRC | 0 | 0 at both levels; the kit's extra rules at the top: see Status | runs r43 and r44 |
| Coverage, lines and branches | 90% | top 99.57% and 99.38%, partition 99.58% and 99.35% | sign-off coverage, runs r43 and r44 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 28 and 18, partition 29 and 20; by the design's own bench alone, as a release counts them, top 28 and 18, partition 28 and 17 | sign-off mutants, runs r43 and r44, release runs r45 and r46 |
| Equivalence, scan shift, four-state | pass | both netlists equal their RTL; 20 chains shift; every control output known | `make equiv-band`, `make equiv-top`, `make scan-check-band`, `make scan-check-top`, `make four-state` on r43 and r44 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, also at release and from a clean clone | runs r43 and r44, release runs r45 and r46, clean clone r47 |

## Releases

| Release | Commit | What changed | Block power on the workload |
|---|---|---|---|
| 1.0 | 7a41c33 | first release, RTL frozen at 9c1dff7, layouts of runs r19 and r21 | 165.84 mW (run r21) |
| 1.1 | 77cdff1 | workload power: one sample register per lane in place of the broadcast copies, whole 33-bit products in the lanes, masked inputs of the hold, preload and start registers, the band input's port and shading read registers on its gated clock, and a partition tree without `sg13g2_buf_16`; 0.2 ns hold tolerance at every top port; no timing arcs on `rst_n` and `presetn` in the top's views; the core reset's asynchronous top loads on a branch of their own; partition die held at its area goal's floor | 144.13 mW (run r44), 13.1% lower |

Either release rebuilds from its commit: `git checkout COMMIT`, then `make handoff` and `make signoff` with an empty
build folder, each release in a checkout and build folder of its own.

## Release 1.1

Release 1.1 is commit 77cdff1, built from the RTL of commit 285837b; later commits add records and documents only.
Both levels are SIGNOFF PASS with records (runs r43 and r44) and at release (runs r45 and r46: 30 and 31 checks,
mutants by the own bench alone 28/30 and 17/20 at the partition, 28/30 and 18/20 at the top). A clean clone of
the release commit with an empty build folder rebuilt both layouts byte for byte in 4 minutes and passed sign-off at
both levels with the figures of the table above in 55 minutes (run r47, `runs/r45_r47_release.rst`); `make signoff`
then stops at the partition's stage margins, a listed miss. The change plan, its review (design review R17 to R23)
and the layout of each step are in the specification's "Workload power" section, `doc/design_review.rst` and run r42. The block draws 144.13
mW on the release 1.0 workload, window, corner and period, against 165.84 mW at release 1.0 and the 149 mW target.
Each partition went from 37.10 to 31.65 mW by sign-off's groups: its registers from 15.50 to 11.70 mW, its clock tree
from 4.96 to 3.88 mW and its other logic from 9.98 to 9.42 mW, while the SRAMs stay at 6.66 mW, since every SRAM read
is used. The top's own cells stay at 17.5 mW: the compounder's gate is open in 25.8% of the cycles, and load enables in its statistics
pipeline (T1) saved 0.19 mW for 6,163 more cells, so they were dropped. `make power-report` gives the breakdown by
group, unit, SRAM and clock gate (`runs/r48_power_breakdown.txt`, against `runs/r36_power_breakdown.txt` for release
1.0).

Closed at 1.1: every target that release 1.0 closed, except the partition's stage margins and its 62% utilization
(61.3%), and in addition the power target, the 0.2 ns hold tolerance at the ports by sign-off and by `make
port-hold`, the consistency of the reset pins between the constraints and the views (`make check-views-timing`
passes), the classification of the crosstalk report's nets by load, and design review findings R17 and R19 to R23. Open at 1.1, with causes in Status below: the stage margins of both
levels, the glitch rule on 14 nets into the partitions, the hold tolerance of 0.190 ns at `pix_data[2]` by flat
timing, design review R18 (a rate-rule case that the locked testbench cannot run), the top's size against the first
estimate, and the kit's extra DRC rules outside routine sign-off.

## Release 1.0

Release 1.0 is commit 7a41c33, on the RTL frozen at commit 9c1dff7 and the layouts of runs r19 (partition) and r21
(top). `signoff run --release` passed at both levels (runs r33 and r34: SIGNOFF PASS, 30 and 31 checks). A clean
clone of the release commit with an empty build folder rebuilt both layouts byte for byte and passed sign-off at both
levels (run r35, `runs/r33_r35_release.rst`).

The hand-off views, and the notes that the chip is integrated from (`doc/integration.rst`):

| View | File | Made by |
|---|---|---|
| GDS | `build/hengelo_bf/handoff/hengelo_bf.gds` | `make hengelo-handoff` |
| LEF abstract | `build/hengelo_bf/handoff/hengelo_bf.lef` | `make hengelo-handoff` |
| Liberty, slow, typ, fast | `build/hengelo_bf/handoff/hengelo_bf_{slow,typ,fast}.lib`, one session a corner | `make hengelo-handoff` |
| netlist | `build/hengelo_bf/handoff/hengelo_bf.v` with `build/band_beamformer/handoff/band_beamformer.v` | `make handoff` |
| SPEF, slow, typ, fast | `build/hengelo_bf/handoff/hengelo_bf_{slow,typ,fast}.spef`, and the partition's alike | `make handoff` |
| SDC, func and shift | `build/hengelo_bf/handoff/hengelo_bf_{func,shift}.sdc` | `make hengelo-handoff` |

`make handoff` rebuilds every view of both levels from the committed files in about 4 minutes on this machine (15
cores, flows pinned to five), and `make signoff` then takes about 55 minutes (run r47). The views are built, not
committed.

## Status

Both levels are signed off at release 1.1: `band_beamformer` by run r43 and `hengelo_bf` by run r44, each SIGNOFF
PASS with `--record`, with figures in `runs/signoff.csv`. `doc/integration.rst` holds the notes that the chip is
integrated from, and `doc/technology.rst` the baseline for the next block on this kit and flow, with what release 1.1
changed in the flow. Design review findings R1 to R16 held at release 1.0 (`doc/design_review.rst`), and R17 to R23
are the review of the release 1.1 power plan.

Open, each with its cause (the project's own rows in `signoff/pending`, which sign-off does not judge, come first):

- Stage margins of the partition: on the release 1.1 layout, 5 of the 100 worst endpoints (the configuration read
  register `u_config.cfg_rdata[0]` and `det_shift[1:3]`) read 0.65 to 0.71 ns more slack at global route than at
  sign-off, where release 1.0 stayed within 0.160 ns. On the worst path an `sg13g2_nor2b_1` in the configuration read
  multiplexer drives a net that the router's timer prices at 0.07 pF at global route and 0.09 pF once routed, and
  sign-off at 0.105 pF with its slow-corner factor, so the path's slack goes from 1.13 to 0.69 to 0.415 ns. Why global
  route prices that net 30% light was not traced (`make band-margins` fails).
- Stage margins at the top: 3 of the 100 worst shift setup endpoints (up to 0.447 ns, `scan_out[0]`) read below
  sign-off at global route. The split of run r40 holds: estimate on long, weakly driven nets of the top's own chain,
  and 0.18 to 0.29 ns between the timers, since sign-off captures the output budget's reference register late with no
  reconvergence credit (`runs/r40_top_margin_causes.rst`). `make hengelo-margins` fails.
- Crosstalk: on the release 1.1 top, 14 of the 334 nets into the partitions break the 0.24 V glitch rule as judged by
  load class, all sampled in clk, worst 0.486 V on `u_band2/cfg_addr[1]`, and one of them is the core reset into
  `u_band2` and `u_band3` (0.298 V). Release 1.0's layout had 2 (r21), the reset branch trial 1 (r41): the figures
  move with every global route, and the flow holds neither driver strengths nor spacing on these nets. The
  same-clock neighbours are cleared by a switching-window model whose hold margin is thin (runs r37 and r41). Every
  net keeps its timing with coupling doubled (setup +0.634 ns) and removed (hold +0.027 ns). Sign-off does not judge
  noise.
- Hold tolerance at `pix_data[2]`: sign-off and `make port-hold` give every port at least 0.251 ns of tolerance at
  the fast corner, but flat timing with the flow's extraction reads -0.010 ns against the -0.2 ns budget at
  `pix_data[2]`, so 0.190 ns, and 22 pixel outputs below the budget with coupling removed.
- Design review R18: the corrected rate rule for RUN rises over busy lanes is not exercised by any run of the locked
  testbench.
- The top is 35,320 synthesized standard cells against the requirements' estimate of 22,000. The specification
  corrects the top's planned size by unit.
- The kit's extra DRC rules and density are left out of the top's routine sign-off, as a release run leaves them out
  above 10,000 cells. They passed on release 1.0's top (run r22) and were not run on release 1.1's.
- Sign-off's power check counts a register's input-pin internal energy about twice (run r36, `runs/power_differences.txt`),
  so its figures read 13 to 14% above `make power-report` at the partition. The target was judged by sign-off's figure.
- Partition utilization is 61.3%, since its die is held at the die area goal's floor (1.0 mm2) after the power changes
  removed 4% of its cell area.
- The passage plan's middle channel carries 110 nets in 178 tracks (62%) at the foot of the lower row, reported and not
  judged by `make hengelo-check`.
- Mutants that survive and that no test at the ports can show are listed with their reasons in runs r13 and r14.
- The clock-gate idle check runs in the extra benches only, since the sign-off bench may not bind inside the
  design, and so does not count at a release.
- The stricter antenna check takes 34 minutes at the top and is not part of CI; it was not run on release 1.1.

`make ci` from a clean clone of commit 5c15cde (release 1.1 with its records, through `.ci/run`, with an empty HOME)
passed all 22 steps in 46 minutes; release 1.0's commit 32c4571 passed its 21 in 35 minutes. In two lanes (commit
e0b49f8), a clean clone on five cores (`taskset -c 10-14`) also passed all 22 in 46 minutes. The function lane on
three cores ended after 34 minutes, and the layout lane on two set the time, with the `layout-top` step
taking 22 minutes. It has not been timed on the whole machine.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/` | `cases/` vectors written by the model, `scan/` the scan chain tracer, `test_model.py`, `test_timing_triage.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | technology set-up generator, floorplan, grid, scan and clock-tree scripts for each level |
| `scripts/` | floorplan check, RC correlation, stage margins, slack split, flat timing, timing triage, clock and crosstalk reports, view timing, CI driver |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, floorplan, design review, integration notes (`doc/integration.rst`), technology baseline (`doc/technology.rst`) |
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
    make timing-triage    # worst setup and hold endpoints of each level, grouped by path class and unit
    make clock-report     # insertion delay, skew and tree of each clock, by level and corner
    make crosstalk-report # transitions, parallel runs and coupling of the top's nets into the partitions
    make power-report     # workload power of each level by group, unit, SRAM and clock gate, against sign-off
    make port-hold        # hold and setup slack of every top port by group, against the 0.2 ns tolerance

Each level's hand-off views (GDS, LEF abstract, Liberty per corner, netlist, SPEF per corner, SDC per mode) land in
`build/band_beamformer/handoff/` and `build/hengelo_bf/handoff/`. `make check-views` reads them back, and times the
top's Liberty views at every port against the flat extracted netlists (`make check-views-timing`, summary in
`runs/r38_view_timing.txt`).

## Test

The CI command is:

    $ make ci

It runs the model's self-test, the testbench through sign-off's bench check at both levels, mutants and coverage at
both levels, both flows at full size through detailed routing with the layout checks (constraints, macros,
supplies, routing and slack), the floorplan checks, equivalence of each level's final netlist against its RTL, the
scan shift simulations, flat timing across the hierarchy, the four-state check, the stricter antenna check's two probes,
the timing triage's probe, the power report's probe and
`signoff run --early` on each level. Each run starts in a new build folder under `/var/cache`. It prints one line per step and ends with
`N passed, N failed`.

The steps run in two lanes side by side, each on its own share of the cores that CI was started on. On the whole
machine the function steps take 8 cores, and the layouts with their checks and the probes take the other 7, in the
order that the layouts need. Each step is pinned to its lane's cores with thread counts to match (logs in
`build/ci/`). Started under `taskset -c 10-14`, CI splits those five cores 3 and 2.
