# Hengelo-BF

Hengelo-BF is the multi-band compounding receive beamformer of a forward-looking sonar. It takes
pulse-compressed baseband samples for 64 elements in four subbands, forms 96 beams per band with a chirp-z
zoom on three complex multiply-accumulate lanes, detects them, and compounds the four bands into one 16-bit
image with per-pixel adaptive weights. It is built in IHP SG13G2 at 150 MHz as a top level, `hengelo_bf`,
holding four copies of one hardened partition, `band_beamformer`, and 16 SRAMs.

![Routed top level with supply nets hidden, made by make picture-top (flow/hengelo_bf/picture.tcl)](doc/hengelo_bf_layout.png)

## Targets and results

Figures come from the commit and run named in the last column; `runs/` has the records. The layouts are those of
runs r19 (partition, commit 17e8aec) and r21 (top, commit 395a323), built from the RTL frozen at LANES = 3 (commit
9c1dff7). Sign-off runs r24 and r25 (commit 2fe7d87, with the outline goals) repeated every figure of r19 and r21 on
those layouts.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, extracted | 6.666 ns | partition setup +0.451 ns, top +0.578 ns | sign-off slack, runs r19 and r21 |
| Hold, slow and fast corners | >= 0 ns | partition +0.082 ns, top +0.090 ns (fast corner) | sign-off slack, runs r19 and r21 |
| Scan shift, 40 ns | closes | setup +14.5 ns partition, +28.2 ns top; hold as above | sign-off slack in mode shift, runs r19 and r21 |
| Flat timing across the hierarchy | >= 0 ns | func setup +0.494 ns (slow), hold +0.079 ns (fast); across the partition edge +2.267 / +0.175 ns | `make flat-timing` on the layouts of r19 and r21 |
| Reset assertion into the SRAMs | timed | no register clear reaches an enabled SRAM input (5 enable flops) | `make flat-timing` on r19 and r21, design review R11 |
| Throughput, range-bin cycles x lanes | <= 6,144 | 2,048 x 3 = 6,144 | sign-off goals, run r21 |
| Latency, last sample to first pixel | <= 160 cycles | 106 cycles, also from A(r) in every bench run | sign-off goals, run r21 |
| Partition size | about 28,000 cells | 26,521 standard cells synthesized, 30,022 placed (fill excluded) and 3 SRAMs | runs r24 and r19 |
| Top size | about 36,000 cells (corrected in the specification) | 35,375 standard cells synthesized, 40,753 placed and 4 SRAMs | runs r25 and r21 |
| Block size | about 134,000 cells and 16 SRAMs as placed | 160,841 placed (4 x 30,022 + 40,753) and 16 SRAMs; 141,459 standard cells synthesized (4 x 26,521 + 35,375) | runs r19, r21, r24 and r25 |
| Utilization | 62% | partition 62.0%, top strip 62.3% | sign-off and `make hengelo-check`, runs r19 and r21 |
| Channels between partitions | <= 40 um | 39.84 um middle, 37.80 um between rows | doc/floorplan_top.rst |
| Outline | block about 3:2, partition about 2:1 | block 3,037.92 x 2,022.30 um (6.144 mm2, 1.50:1), partition 1,434.24 x 718.20 um (1.030 mm2, core 2.00:1) | sign-off figures, runs r19 and r21 |
| Die area goal | partition 1.00 to 1.04 mm2, block 5.96 to 6.20 mm2 | 1,030,071 um2 and 6,143,586 um2 | sign-off goals, runs r24 and r25 |
| Global route overflow | none (design review R7) | 0 at both levels | flow logs of the r19 and r21 layouts |
| Static IR drop | 2% partition, 1% top | 0.107% (1.28 mV) partition, 0.057% (0.69 mV) top | sign-off `ir`, runs r19 and r21 |
| RC correlation before routing | within 5% per signal layer, R and C | partition within 3.6% (Metal2 to Metal5), top within 4.8% (Metal2 to TopMetal1, Metal5 capacitance the largest); no Metal1 wire at either level | `make band-correlation`, `make hengelo-correlation` on r19 and r21 |
| Stage margins, global route to sign-off | within 0.3 ns | partition within 0.160 ns; top func within 0.289 ns, 2 shift endpoints open at up to 0.360 ns (0.220 ns estimate, 0.141 ns reference register) | `make band-margins`, `make hengelo-margins` against r24 and r25, `make hengelo-path-split` (r30) |
| Clock insertion at the top's ports, slow / typ / fast | | clk 1.351 to 2.177, 0.867 to 1.422, 0.591 to 0.983 ns (flat, registers and SRAMs); pclk 0.395 to 0.402, 0.250 to 0.254, 0.167 to 0.169 ns | `make clock-report`, run r27 |
| Nets into the partitions, crosstalk | not judged by sign-off | worst load slew 48.6% of the library limit; setup +0.748 ns with coupling doubled, hold +0.122 ns with it removed; glitch by load class: 1 reset net above the rule (0.543 V, it also clears a top register), the other 0.072 V as a clk net | `make crosstalk-report`, runs r28 and r37 |
| Core reset into the partitions, flat | timed in clk | setup +1.894 ns (slow, coupling doubled), hold +0.480 ns (fast, coupling removed) | `make flat-timing`, run r37 |
| Top Liberty views against flat timing | within 5% of the period per port group | within 0.03 ns on every group with an arc; `rst_n`, `presetn` and `paddr[1:0]` carry none, each with its reason | `make check-views-timing`, run r38 |
| Router and kit DRC | 0 | 0 at both levels; the kit's extra rules at the top: see Status | runs r19 and r21 |
| Antennas, diodes counted by layer | none over 1.1 x the rule | 0 gates marked at either level | `make antenna-band`, `make antenna-top`, run r23 |
| Coverage, lines and branches | 90% | top 99.6% and 99.4%, partition 99.6% and 99.3% | sign-off coverage, runs r19 and r21 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 28 and 19, partition 29 and 20; by the design's own bench alone, as a release counts them, top 28 and 18, partition 28 and 17 | sign-off mutants, runs r19 and r21, release runs r33 and r34 |
| Power on the workload | | 37.1 mW per partition, 165.8 mW for the block; 32.0 and 161.2 mW by the breakdown by unit, whose register figure sign-off exceeds because it counts register input-pin energy about twice | sign-off power, runs r19 and r21; `make power-report`, run r36 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, also at release and from a clean clone | runs r19 and r21, r24 and r25, release r33 and r34, clean clone r35 |

## Release 1.0

Release 1.0 is commit 7a41c33, on the RTL frozen at commit 9c1dff7 and the layouts of runs r19 (partition) and r21
(top). `signoff run --release` passed at both levels (runs r33 and r34: SIGNOFF PASS, 30 and 31 checks). A clean
clone of the release commit with an empty build folder rebuilt both layouts byte for byte and passed sign-off at both
levels with the figures of the table above (run r35, `runs/r33_r35_release.rst`). Later commits add records and
documents only.

Closed: function and coverage at both levels, timing in both modes and corners with 5% OCV, DRC, LVS, antennas, IR
drop, the outline goals, the throughput and latency goals, equivalence, scan shift through all 20 chains, the
four-state check, flat timing across the hierarchy, RC correlation, the partition's stage margins, and design review
findings R1 to R16. Open, with causes in Status below: the top's stage margins on two shift outputs (the one own
check of `make signoff` that fails), the rst_n arc of the top's Liberty view, the glitch bound on the two partition
reset nets, the top's size against the requirements' first estimate, the kit's extra DRC rules outside routine
sign-off, and the middle channel's foot in the passage plan.

The hand-off views, and the notes that the chip is integrated from (`doc/integration.rst`):

| View | File | Made by |
|---|---|---|
| GDS | `build/hengelo_bf/handoff/hengelo_bf.gds` | `make hengelo-handoff` |
| LEF abstract | `build/hengelo_bf/handoff/hengelo_bf.lef` | `make hengelo-handoff` |
| Liberty, slow, typ, fast | `build/hengelo_bf/handoff/hengelo_bf_{slow,typ,fast}.lib`, one session a corner | `make hengelo-handoff` |
| netlist | `build/hengelo_bf/handoff/hengelo_bf.v` with `build/band_beamformer/handoff/band_beamformer.v` | `make handoff` |
| SPEF, slow, typ, fast | `build/hengelo_bf/handoff/hengelo_bf_{slow,typ,fast}.spef`, and the partition's alike | `make handoff` |
| SDC, func and shift | `build/hengelo_bf/handoff/hengelo_bf_{func,shift}.sdc` | `make hengelo-handoff` |

`make handoff` rebuilds every view of both levels from the committed files in about 5 minutes on this machine (15
cores, flows pinned to five), and `make signoff` then takes about 44 minutes (run r35). The views are built, not
committed.

## Status

Both levels are signed off at LANES = 3: `band_beamformer` by runs r16, r19 and r24 and `hengelo_bf` by runs r21
and r25, each SIGNOFF PASS, with figures recorded in `runs/signoff.csv`. Runs r24 and r25 add the die area goals of
the locked limits, and the outline of the r19 and r21 layouts is the hand-off's outline. The RTL is frozen at commit
9c1dff7. `doc/integration.rst` holds the notes that the chip is integrated from, and `doc/technology.rst` the
baseline for the next block on this kit and flow. Design review findings R1 to R16 hold at release
(`doc/design_review.rst`, "Status at release 1.0").

Open, each with its cause (the project's own rows in `signoff/pending`, which sign-off does not judge, come first):

- Stage margins at the top: on the layout of run r39, 1 of the 100 worst shift setup endpoints at the slow corner
  (`scan_out[2]`, with over 29 ns of slack) reads 0.479 ns below sign-off at global route, and on r21 `scan_out[18]`
  and `scan_out[14]` read 0.360 and 0.311 ns below. Of the 0.479 ns, 0.272 ns is the global-route estimate on long,
  weakly driven nets of the top's own chain, and 0.207 ns lies between the timers, since sign-off captures the output
  budget's reference register late with no reconvergence credit and the router's timer early, which costs every
  scan output 0.18 to 0.29 ns. The partitions' clock leaves are routed 430 to 700 um round at global route because
  the partition abstract obstructs its pin strip (`runs/r40_top_margin_causes.rst`).
- Crosstalk glitch on `net7258`, the core reset into `u_band0` and `u_band1`: 0.543 V against our rule of 0.24 V.
  The net also clears one top register at once, so every neighbour counts. Its partition loads and the other reset
  net, `net6976`, sample in clk and read 0.041 and 0.072 V from the neighbours that can switch near the capture
  edge (run r37). Stronger drivers and three times the spacing did not lower the full bound (run r32). Every net
  into the partitions keeps its transition within 48.6% of the library limit and its timing with coupling doubled
  or removed (run r28). Sign-off does not judge noise, and the top's global-route repair runs with the router's
  crosstalk cures off.
- The top is 35,375 synthesized standard cells against the requirements' estimate of 22,000. The specification
  corrects the top's planned size by unit (the compounder's four window-statistics units, prefetch slots and
  divider).
- The kit's extra DRC rules and density are left out of the top's routine sign-off, as a release run leaves them out
  above 10,000 cells. On the layout of run r21 they passed (run r22, 168 minutes on one core, density not checked).
- The passage plan counts pins rather than nets and routes the upper row's south pins round the margins, which the
  router takes over the lower partitions on TopMetal1. The plan sizes the side margins, so its model is kept for
  this layout. At the foot of the lower row the routed middle channel carries 108 nets in 178 tracks (61%), above
  the plan's half, which `make hengelo-check` reports and does not judge; global route has no overflow there and
  the router no DRC violation (run r31).
- Sign-off's timer takes the output budget's reference register at the late derate in a setup check, about 0.14 ns
  more optimistic than the router's timer at `scan_out[18]`. The least output setup slack at sign-off is 1.72 ns,
  so no port is near its budget (run r30).
- The top's Metal5 capacitance reads 4.8% below extraction in the flow, inside the 5% limit but close to it.
- Mutants that survive and that no test at the ports can show are listed with their reasons in runs r13 and r14.
- The clock-gate idle check runs in the extra benches only, since the sign-off bench may not bind inside the
  design, and so does not count at a release.
- The stricter antenna check takes 34 minutes at the top and is not part of CI.

`make ci` from a clean clone of commit 32c4571 (through `.ci/run`, with an empty HOME) passed all 21 steps in 35
minutes, and its layouts of both levels are identical to those of runs r19 and r21 (final DEF compared).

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
