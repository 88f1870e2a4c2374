# Hengelo-BF

Hengelo-BF is the multi-band compounding receive beamformer of a forward-looking sonar. It takes
pulse-compressed baseband samples for 64 elements in four subbands, forms 96 beams per band with a chirp-z
zoom on three complex multiply-accumulate lanes, detects them, and compounds the four bands into one 16-bit
image with per-pixel adaptive weights. It is built in IHP SG13G2 at 150 MHz as a top level, `hengelo_bf`,
holding four copies of one hardened partition, `band_beamformer`, and 16 SRAMs.

![Routed top level of release 1.5 (run r81), with supply nets hidden, made by make picture-top (flow/hengelo_bf/picture.tcl)](doc/hengelo_bf_layout.png)

## Targets and results

Release 1.5 mends two RTL faults of release 1.4: the detector now keeps each beam's DET_SHIFT through its last two
stages, and the APB slave sees the core reset through a synchronizer of its own before it answers a transfer (see
Release 1.5 below). Both levels are built again from RTL, with release 1.4's element-buffer guard in the RTL and the
outline and pins that the chip integrates. Every figure below is release 1.5's and comes from the run named in the
last column, on the layouts of sign-off runs r80 (partition) and r81 (top), both SIGNOFF PASS with the
metal fill in place; `runs/` has the records. Earlier releases' figures are in their sections below and in their
runs' records.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, extracted | 6.666 ns | partition setup +0.454 ns, top +0.245 ns; with the fill grounded +0.448 and +0.157 ns | sign-off slack, runs r80 and r81; `make fill-timing-band`, `make fill-timing-top` |
| Hold, slow and fast corners | >= 0 ns | partition +0.092 ns, top +0.088 ns (fast corner); with the fill grounded +0.091 and +0.078 ns | sign-off slack, runs r80 and r81; fill timing as above |
| Scan shift, 40 ns | closes | setup +14.1 ns partition, +28.4 ns top; hold as above | sign-off slack in mode shift, runs r80 and r81 |
| Hold tolerance at the top's ports | >= 0.2 ns at the fast corner | every port against a -0.2 ns hold budget; least tolerance 0.283 ns (`scan_in[17]`) by `make port-hold`; every pixel output at least 0.462 ns by flat timing with coupling removed | sign-off slack r81, `make port-hold` and `make flat-timing` on r80 and r81 |
| Flat timing across the hierarchy | >= 0 ns | func setup +0.205 ns (slow); with coupling doubled -0.141 ns on 11 compounder endpoints inside the top (see Status); hold +0.093 ns (fast) against the -0.2 ns port budgets and +0.044 ns with coupling removed (`scan_in[17]`); across the partition edge +1.443 ns setup with coupling doubled and +0.044 ns hold with it removed | `make flat-timing` on the layouts of r80 and r81 |
| Reset assertion into the SRAMs | timed | no register clear reaches an enabled SRAM input (5 enable flops) | `make flat-timing` on r80 and r81 |
| Core reset into the partitions, flat | timed in clk | setup and hold met in every partition with coupling doubled and removed | `make flat-timing` on r80 and r81 |
| Throughput, range-bin cycles x lanes | <= 6,144 | 2,048 x 3 = 6,144 | sign-off goals, run r81 |
| Latency, last sample to first pixel | <= 160 cycles | 106 cycles, also from A(r) in every bench run | sign-off goals, run r81 |
| Workload power, typical corner | <= 149 mW (release 1.1) | 147.23 mW for the block by sign-off, whose extraction leaves the fill out, 32.386 mW per partition; about 150.0 mW with every fill shape grounded (+1.90% by `make fill-power`), a listed miss in that worst case | sign-off power, runs r80 and r81; `make fill-power` on r80 and r81 |
| Partition size | about 28,000 cells | 25,989 standard cells synthesized and 3 SRAMs | run r80 |
| Top size | about 36,000 cells (corrected in the specification) | 35,744 standard cells synthesized and 4 SRAMs | run r81 |
| Utilization | 62% | partition 61.5% planned, top strip 63.9% | `make band-check`, `make hengelo-check` on r80 and r81 |
| Channels between partitions | <= 40 um | 39.84 um middle, 37.80 um between rows | doc/floorplan_top.rst |
| Outline | block about 3:2, partition about 2:1 | block 3,000.48 x 2,003.40 um (6.011 mm2, 1.50:1), partition 1,415.52 x 706.86 um (1.0006 mm2, core 2.01:1), held at release 1.1's | runs r80 and r81 |
| Die area goal | partition 1.00 to 1.04 mm2, block 5.96 to 6.20 mm2 | 1,000,570 um2 and 6,011,160 um2 | sign-off goals, runs r80 and r81 |
| Global route overflow | none (design review R7) | partition: 1 track over on one gcell edge with no edge short of tracks; top: 2 tracks on 2 gcell edges at the south and north edges of `u_band2` (x = 2,790 um), as on the release 1.3 top rebuilt at f43d2fb (see Status); the router then ends with 0 violations at both levels | flow logs of the r80 and r81 layouts |
| Static IR drop | 2% partition, 1% top | 0.112% (1.35 mV) partition, 0.043% (0.52 mV) top | sign-off `ir`, runs r80 and r81 |
| RC correlation before routing | within 5% per signal layer, R and C | against the extraction with the fill grounded: partition within 3.29% (Metal5), top within 2.60% (Metal3) | `make band-correlation`, `make hengelo-correlation` on r80 and r81 |
| Stage margins, global route to sign-off | within 0.3 ns | partition within 0.161 ns, top within 0.226 ns, every mode, check and corner | `make band-margins` against r80, `make hengelo-margins` against r81 |
| Weak drivers on long nets | none asked | nets over 300 um with a 1x driver: partition 0, top 0 | `scripts/weak_drivers.py` on r80 and r81 |
| Nets into the partitions, crosstalk | not judged by sign-off | 360 nets, 0 that break the project's rule; setup +1.443 ns with every coupling doubled, hold +0.044 ns with it removed | `make crosstalk-report` on r81 |
| Top Liberty views against flat timing | within 5% of the period per port group | within 0.038 ns on every group with an arc; `rst_n`, `presetn` and `paddr[1:0]` carry none, each with its reason | `make check-views-timing` on r81 |
| Density | the kit's rules | merged top: Activ 35.65%, GatPoly 22.09%, Metal1 to Metal5 42.01, 38.25, 39.06, 39.31, 40.41%, TopMetal1 34.99%, TopMetal2 39.88%, no window marker | sign-off `drc` with density, run r81 |
| Router and kit DRC | 0 | 0 at both levels; the kit's extra rules with density: partition: every rule but TM1.c and TM2.c, the global density of the top's layers, as at releases 1.3 and 1.4 (layout of r78, whose DEF r80's equals); merged top: 862 rules and density, 0 violations, with the partitions as black boxes that passed their own sign-off | runs r80 and r81, `make decks-band`, `make decks-top` on r81 |
| Strict antenna check | no gate over 1.1 x the limit | partition 0 gates marked, top 0 gates marked | `make antenna-band` (layout of r78 and r80), `make antenna-top` (r81) |
| Coverage, lines and branches | 90% | partition 99.60% and 99.40%, top 99.16% and 98.80% | sign-off coverage, runs r80 and r81 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | partition 28 and 20 (by the design's own bench alone 26 and 16), top 28 and 18 | sign-off mutants, runs r80 and r81 |
| Equivalence, scan shift, four-state | pass | each final netlist equals its RTL; every chain shifts (the partition's 613, 614, 613 and 614 flops, 20 chains at the top); every control output known | `make equiv-band`, `make equiv-top`, `make scan-check-band`, `make scan-check-top`, `make four-state` |
| Rate rule at its limit, and the guard (design review R18) | beams exact; a breach drops whole range bins, alike in all partitions, and sets DROPPED | 0 mismatches over 4 rises on busy lanes and a burst at the limit, at RTL and on the final netlist; RUN set again 1 cycle after each clear: 4 range bins dropped, every kept beam exact, DROPPED 1; 14 guard-bench tests pass; 12 of 12 hand-made guard mutants caught | extra benches in sign-off r80, `make rate-rule-netlist`, `make guard-mutants` |
| Live writes and resets (design review R41, R42) | one value a beam; one consistent APB response | both DET_SHIFT tests fail before the repair and pass after it; no register takes a value that another reset clears between its edges, but three allowed groups | `make live-write-before`, `make reset-crossings`, extra benches in sign-off r80 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels with records (partition 29 checks, top 30 checks with the kit's density rules on the merged GDS) | runs r80 and r81 |

## Release 1.5

Release 1.5 mends two faults of release 1.4 in the RTL and builds both levels again from RTL (design review R41 and
R42; plan and rules in `doc/technology.rst`, "Changes at release 1.5"):

- A DET_SHIFT write that met a beam in the detector gave that beam neither the old nor the new value, because the
  detector added the rounding constant from the live register at one stage and shifted by it one edge later. The
  detector now registers the shift with the power it rounded. No other configuration value is read at two stages
  for one beam or pixel.
- `rst_n` cleared the APB slave's core-alive synchronizer asynchronously, and the flag fed the response registers,
  which only `presetn` clears, so the flops of one response could decide differently. The APB slave now takes
  `rst_n` through two pclk flops of its own, and only their output clears the flag. A transfer that the core reset
  cuts ends with `pslverr` by the third pclk edge, and one that the core acknowledged before may end normally at the
  first or second.

Release 1.4's element-buffer guard is now part of the RTL, model and benches, so the new layouts hold it as well.
The partition's core is held at its integrated size, so the block keeps release 1.3's outline and pins (3,000.48 by
2,003.40 um), and the top recovers power on half the paths with slack after global route, which keeps its strip
within its utilization target. The top's filled Metal5 capacitance in the flow is the mean of two extractions.

The ECO of release 1.4 (`eco/`, `tools/eco.mk`, `signoff/*_eco*.toml`, `designs/*_eco.json`) stays in the tree,
outside the build and CI. It runs at commit f43d2fb (release 1.4 is a115b0d), in a checkout and build folder of its
own.

| Test or check | Before the mends | Release 1.5 |
|---|---|---|
| `band_live_write_tb` `det_shift` (512 DET_SHIFT writes, 1 to 64 cycles into a beam burst) | fails: a beam of ffff where 0000 or 008b is right | passes |
| guard bench `det_shift_toggle` (top, band 3 zero, DET_SHIFT toggled 31 and 0 at the rate limit) | fails: pixel 0009 for 000a | passes |
| `make live-write-before` (both DET_SHIFT tests on the RTL before and after) | the two tests fail | passes: each fails before and passes after |
| `make reset-crossings` (registers fed by a value another reset clears asynchronously) | fails: `req`, `pready`, `pslverr`, `prdata` and the hold registers, fed by `u_alive_sync` cleared by the raw `rst_n` | passes: 3 groups, each allowed with its reason |
| locked top-level bench, reset sweep (normal response only at the first or second pclk edge after `rst_n` falls) | not run | passes |
| `band_live_write_tb` `run_twice` (run set again across the kernel start register's load) | not run | passes; catches sign-off's surviving control mutant 112 |

## Release 1.4

Release 1.4 adds a guard to each partition's element buffer, as a functional ECO on the routed and filled release
1.3 databases (design review R18; plan and review R37 to R40 in `doc/technology.rst` and `doc/design_review.rst`).
A range bin whose first element would be written into a slot that the lanes have not finished reading is dropped
whole before any write, alike in all four partitions, and DROPPED (bit 1 of each partition's word at 0x808, write 1
to clear) is set. Every pixel that leaves is exact for the range bins kept, and a legal stream gives the pixels of
release 1.3. At release 1.4, release 1.3's RTL, flow scripts and settings were unchanged and `make` built its
databases; `eco/release_1_4.patch` holds the RTL, model and bench change, which make applied to a copy under
`build/eco/sources`. From release 1.5 the change is in the RTL, and the ECO's files run at commit f43d2fb only.

The ECO stage (`make eco`, `eco/band_beamformer_eco.tcl`) removes the fill, has the 1.3 partition take on the
patched synthesis with the layout's scan chains, which adds 34 cells (7 flops, 27 gates) and removes none, places
them with every start cell held, routes the 72 changed nets again, and fills, reports and streams with the release's
own stages. The top's layout is release 1.3's, merged again with the ECO partition. Each level has its ECO
sign-off configuration with the locked limits, a [frozen] table against its 1.3 layout and goals set before the
first run.

| Figure | Release 1.3 (r65, r67) | Release 1.4 (r71, r72) |
|---|---|---|
| Partition setup, slow / hold, fast | +0.469 / +0.089 ns | +0.468 / +0.089 ns |
| Top setup, slow / hold, fast | +0.475 / +0.074 ns | +0.475 / +0.074 ns |
| Block power, sign-off, without fill | 146.57 mW | 146.82 mW (4 x 32.337 mW and the top's own cells) |
| Partition cells synthesized | 26,012 | 26,054 |
| ECO cells added, moved, removed; nets routed again | | 34, 0, 0; 92 (goals at most 120, 0, 300) |
| Frozen, partition | | ports, pins, pin order, outline, placement, clock tree but the 7 new sinks |
| Frozen, top | | ports, netlist, clock tree, placement, pins, pin order, outline |
| Guard tests on release 1.3 RTL / on release 1.4 | | 13 of 13 fail / 13 of 13 pass |
| Guard mutants caught (`make eco-guard-mutants`) | | 12 of 12 |
| Rate-rule bench on the final netlist, RUN again 1 cycle after each clear | 1,260 wrong beams | 4 range bins dropped, DROPPED 1, every kept beam exact |
| Partition coverage, lines and branches | 99.58%, 99.35% | 99.60%, 99.40% |
| Partition mutants, all and control | 29/30, 20/20 | 28/30, 19/20 |

Release 1.4 is commit a115b0d; later commits add records and documents only. Records: `runs/r70_r73_release14.rst`,
excerpts `runs/r71_*` and `runs/r72_*`.

## Release 1.3

Release 1.3 adds metal fill to both levels, so that the merged top passes the kit's density rules and the block is
handed off filled, with the RTL, outlines, pins and die-area goals of release 1.2. It is commit 2a19e75; later commits
add records, documents and the pending list only. Its layouts are those of runs r65 (partition, commit f1d97e9, built
again unchanged by 2a19e75) and r67 (top), both SIGNOFF PASS with `--record` (29 and 30 checks), and the top's
sign-off runs the kit's density rules on the merged GDS. `signoff run --release` passed at both levels (runs r66 and
r68). A clean clone of the release commit with an empty build folder ran `make handoff` in 5.2 minutes on five
cores, with final DEFs of both levels byte-identical to r65 and r67, and then `make signoff` in 81 minutes on six
cores beside CI, which ended without error: SIGNOFF PASS at both levels with the figures of r65 and r67 and every own
check passing (run r69); CI of the same commit passed all 23 steps in 39.5 minutes on nine cores. Records:
`runs/r64_r65_fill.rst`, `runs/r67_r69_release13.rst`.

| Figure | Release 1.2 (r56, r59) | Release 1.3 (r65, r67) |
|---|---|---|
| Sign-off setup, slow | partition +0.563 ns, top +0.783 ns | partition +0.469 ns, top +0.475 ns |
| Sign-off hold, fast | partition +0.085 ns, top +0.092 ns | partition +0.089 ns, top +0.074 ns |
| Setup and hold with the fill grounded (`make fill-timing-band`, `fill-timing-top`) | not measured | partition +0.436 and +0.092 ns, top +0.335 and +0.118 ns |
| Block power, sign-off (without fill) | 145.00 mW | 146.57 mW |
| Block power with the fill grounded (`make fill-power`) | not measured | +2.45 mW (+1.94%) on the project's own figure, so 149.0 to 149.4 mW on sign-off's figure against 149 mW, a miss in that worst case |
| Global density, merged top (sign-off `drc` with density) | Activ 34.08%, Metal1 to Metal5 9.3 to 27.5%, TopMetal1 13.47%: fails | Activ 35.65%, GatPoly 22.11%, Metal1 to Metal5 41.97, 38.12, 38.99, 39.47, 41.84%, TopMetal1 34.81%, TopMetal2 39.88%, every window: passes |
| Partition density, filled GDS (kit's deck, own run) | Metal1 to Metal5 10.5 to 29.0% | Activ 35.89%, Metal1 to Metal5 41.22, 35.76, 36.79, 37.50, 42.66%, every window; TopMetal1 and TopMetal2 are the top's |
| Kit's extra rules with density | only density fails, at both levels (run r60) | partition: only TM1.c and TM2.c, the top's layers; merged top: 0 violations of 862 rules and density |
| RC correlation against the filled extraction | not measured | partition within 2.14%, top within 2.74% |
| Stage margins, global route to sign-off | 0.163 and 0.217 ns | partition 0.187 ns, top 0.221 ns |
| Nets into the partitions over the glitch rule | 1 of 360 (0.281 V) | 0 of 377, with the fill grounded and left out (worst sampled net 0.118 V) |
| Weak drivers (over 300 um, 1x) | 2 and 2 | 0 and 0 |
| Strict antenna check | 0 and 0 gates marked | 0 (r65) and 0 (r67) gates marked |
| Flat timing, pixel output hold with coupling removed | +0.012 ns (0.212 ns of tolerance) | +0.099 ns at `pix_data[6]` (0.299 ns of tolerance) |
| Least hold tolerance at a top port (`make port-hold`) | 0.296 ns | 0.291 ns |
| Utilization | 62.5%, strip 63.7% | 62.8%, strip 63.8% |

What release 1.3 changed: a fill stage at both levels after detailed routing, with the kit's fill rules and its extra
deck's spacing read in place, keep-outs around the partitions' outlines and 1.0 um around every net with a spacing
rule, and checks that fail the stage on fill in a partition's outline, its pin strip or beside a spaced net; decap
cells in the top's empty sites, which bring its Activ over 35%; the flow's layer values with the fill grounded; a
1.0 um spacing rule on the 197 clock nets above the leaves and into the partitions; 0.13 ns of extra hold at the pixel
outputs in the flow (run r67); the flow settings check holding the transition limit and the extra hold margins; and
fill rules written only when their content changes, so that a later make no longer streams the GDS again. The
technology note gives the fill stage and the filled layer values as the baseline for later blocks (`doc/technology.rst`,
"Changes at release 1.3"), the integration notes what the chip's fill must do at the block's outline and over it
(`doc/integration.rst`, "Release 1.3"), and design review R31 to R36 the review of the plan. Sign-off's extraction
leaves fill out, so its timing and power are those of the block without fill (`signoff_fill_extraction`); the
project's own extraction with the fill grounded stands in for them.

Closed at 1.3, besides every target that release 1.2 closed: the kit's density rules on the merged top in every
sign-off, the kit's extra rules on the filled top (`top_extra_drc_rules`), the glitch rule on every net into the
partitions (`top_partition_net_glitch`), the pixel outputs' hold tolerance by flat timing on the filled top, and the
flow settings' check of the transition limit and the hold margins. Open at 1.3: see Status.

## Releases

| Release | Commit | What changed | Block power on the workload |
|---|---|---|---|
| 1.0 | 7a41c33 | first release, RTL frozen at 9c1dff7, layouts of runs r19 and r21 | 165.84 mW (run r21) |
| 1.1 | 77cdff1 | workload power: one sample register per lane in place of the broadcast copies, whole 33-bit products in the lanes, masked inputs of the hold, preload and start registers, the band input's port and shading read registers on its gated clock, and a partition tree without `sg13g2_buf_16`; 0.2 ns hold tolerance at every top port; no timing arcs on `rst_n` and `presetn` in the top's views; the core reset's asynchronous top loads on a branch of their own; partition die held at its area goal's floor | 144.13 mW (run r44), 13.1% lower |
| 1.2 | e8287ad | stage margins at their causes: the layout flow keeps every stage within 0.5 ns of transition, the partition keeps its routing out of its pin strip and its abstract leaves the strip open, the flow times output budgets as sign-off does, double spacing on the pixel outputs' repeater chains and the partitions' scan outputs, more hold in hand at the partitions' edges and the pixel and scan outputs; stage margins from 0.713 and 0.447 ns to 0.163 and 0.217 ns; a bench of the rate rule at its limit; platform files relative to their checkout; CI in two lanes | 145.00 mW (run r59) |
| 1.3 | 2a19e75 | metal fill at both levels as a stage of each flow with the kit's rules, keep-outs around the partitions and the spaced nets; decap cells for the top's Activ; the kit's density rules on the merged top in every sign-off, and its extra rules passing on the filled top; filled layer values; 1.0 um spacing on the top's clock nets; 0.13 ns of extra hold at the pixel outputs; CI holds the flow's transition limit and hold margins | 146.57 mW by sign-off without fill; 149.0 to 149.4 mW with the fill grounded (runs r65, r67) |
| 1.4 | a115b0d | functional ECO on the 1.3 layouts: a guard in each partition drops a range bin whose element-buffer slot is still being read, alike in all four, with a sticky DROPPED bit at 0x808; 34 cells added in the partition, none moved; the top's layout unchanged; ECO sign-off configurations with [frozen] tables; the guard's tests and mutants; CI's layout checks before fill, lanes 6 and 9 | 146.82 mW by sign-off without fill (runs r71, r72) |
| 1.5 | 2144920 | two RTL faults mended (DET_SHIFT carried with each beam's power; the APB slave sees the core reset through its own pclk synchronizer); both levels built again from RTL with the guard in it; partition core held at its integrated size; the top recovers power after global route; top Metal5 value from two extractions; live-write tests, the reset-crossing check and a test for a surviving mutant | 147.23 mW by sign-off without fill (runs r80, r81); about 150.0 mW with the fill grounded |

Every release rebuilds from its commit: `git checkout COMMIT`, then `make handoff` and `make signoff` with an empty
build folder, each release in a checkout and build folder of its own.

## Release 1.2

Release 1.2 is commit e8287ad, with the RTL of release 1.1 and a new flow; later commits add records and documents
only. Both levels are SIGNOFF PASS with records (runs r56 and r59) and at release (runs r61 and r62: 30 and 31 checks,
mutants by the own bench alone 28/30 and 17/20 at the partition, 28/30 and 18/20 at the top). A clean clone of the release commit with an empty build folder ran `make handoff` in 5.6 minutes on two cores,
with final DEFs of both levels byte-identical to r56 and r59, and then `make signoff` in 64 minutes on five cores,
which ended without error: SIGNOFF PASS at both levels with the figures above and every own check passing (run r63,
`runs/r61_r63_release.rst`).

Release 1.2 closes the stage margins at both levels at their causes (`runs/r51_r57_stage_margins.rst`). In the
partition, global route had priced a configuration-read net 30% light because its sibling select net ran on the next
Metal5 track for 350 um, and the `sg13g2_nor2b_1` driving it turned that into 0.31 ns. At the top, 0.18 to 0.29 ns lay
between the timers, since sign-off captures an output budget at its reference register's late arrival, and the pixel
outputs' repeater chains ran 2,000 um side by side. The flow now holds every stage to 0.5 ns of transition (nets over
300 um with a 1x driver: 365 to 2 in the partition, 464 to 2 at the top), times the output budgets as sign-off does,
spaces the pixel chains and the partitions' scan outputs, and keeps the partition's routing out of its pin strip so
that the top's router can reach the partition pins. Largest difference between global route and sign-off on the 100
worst endpoints of each mode, check and corner, in ns:

| Level | Release 1.1 | Estimate and timers at 1.1 | Release 1.2 | Estimate part at 1.2 | Timers part at 1.2 |
|---|---|---|---|---|---|
| partition | +0.713 (5 beyond 0.3) | +0.44 and +0.27 at `u_config.cfg_rdata[0]` (slack 1.13, 0.69 routed, 0.415 ns signed off; run r43) | -0.163 (0 beyond) | +0.146 | -0.137 |
| top | -0.447 (3 beyond) | estimate up to -0.27, timers -0.18 to -0.29 on every clk scan output (run r40) | -0.217 (0 beyond) | -0.209 | -0.107 |

Each part is the largest over the 100 worst endpoints of any mode, check and corner; the estimate's part is global
route against the router's timing of the routed layout on each corner's SPEF, and the timers' part that timing
against sign-off's.

The plan was reviewed before it was committed (design review R24 to R30, `doc/design_review.rst`). The technology
note gives the corrected margins, the transition limit and the pin strip as the baseline for later blocks
(`doc/technology.rst`, "Changes at release 1.2"), and the integration notes the rules on the nets into the partitions
(`doc/integration.rst`, "Release 1.2").

Closed at 1.2, besides every target that release 1.1 closed: the stage margins of both levels, the hold tolerance of
every pixel output by flat timing with coupling removed (at least 0.212 ns), design review R18 (bench `rate_rule` at
RTL and on the final netlist), and the partition's 62% utilization (62.5%). The nets into the partitions went from 14
over the glitch rule to 1, and the core resets from 0.298 to 0.058 V. The kit's extra DRC rules, its density rules
and the stricter antenna check ran on both release layouts (run r60), and density fails on every metal layer, since
neither layout carries metal fill. Open at 1.2: see Status.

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

`make handoff` rebuilds every view of both levels from the committed files in about 5 minutes on this machine (15
cores, flows pinned to five), and `make signoff` then takes about 65 minutes on five cores alone (run r63) and 81
minutes on six beside CI (run r69). The views are built, not
committed.

## Status

Release 1.5 is commit 2144920; later commits add records and documents only. Both levels are signed off with records
(runs r80 and r81), and `signoff run --release` passed at both levels (runs r83 and r84, 30 and 31 checks; by the
locked benches alone, mutants 26/30 and 16/20 and coverage 98.79% and 98.19% at the partition, mutants 28/30 and
18/20 and coverage 99.16% and 98.80% at the top). CI passed all 27 steps from clean clones of 186622e and of the
release commit (runs r82 and r85, 16.7 and 17.4 minutes on the whole machine), with final DEFs equal to those of r80
and r81. `doc/integration.rst` holds the notes that the chip is integrated from, and `doc/technology.rst` the
baseline for the next block on this kit and flow, with what releases 1.1 to 1.5 changed. Design review findings R1
to R16 held at release 1.0 (`doc/design_review.rst`), R17 to R23 are the review of the release 1.1 power plan, R24
to R30 that of the release 1.2 flow plan, R31 to R36 that of the release 1.3 fill plan, R37 to R40 that of the
release 1.4 ECO plan, and R41 to R43 the faults found after release 1.4.

Open at release 1.5, beyond those below:

- With every coupling doubled, flat timing reads setup -0.141 ns on 11 compounder statistics endpoints inside the
  top at the slow corner (+0.030 ns at release 1.3). The top now recovers power after global route, which leaves
  +0.205 ns there with nominal coupling and +0.245 ns by sign-off (run r81). Doubled coupling is a stress view,
  which no limit holds; the nets into the partitions keep +1.443 ns under it.
- Global route at the top ends with 2 tracks of overflow on 2 gcell edges at x = 2,790 um, at the south and north
  edges of `u_band2`, one wire each where the abstract leaves no track (the release 1.3 top rebuilt at commit f43d2fb
  shows the same two edges). Detailed routing ends with 0 violations at both levels; the partition's global route
  ends with 1 track over on an edge that is not short of tracks.
- The reset-crossing check reads the RTL, not the netlist, and follows no path through an SRAM. It allows the APB
  slave's hold registers against `presetn` on the condition that the master keeps `paddr`, `pwdata` and `pwrite`
  while `psel` and `penable` are high, also while `presetn` falls. It would list 42 groups if the core's reset were
  asserted at once, so the synchronous assertion of `u_core_reset` must stay.
- A kernel access is granted while a range bin is still being written into the element buffer; it is safe today
  only because the bridge takes longer than that range bin needs to become visible (design review R43).
- The live-write bench holds a beam to the new value only from 12 cycles after `cfg_valid`, so a write applied
  consistently but up to 11 cycles late would pass; the top-level DET_SHIFT test can show only the mix of 0 over
  31 in band 3. With run set again twice within one start-register load, a queued range bin starts 9 cycles late,
  which the interface specification's LANES + 5 (a single rise) does not cover; the top's RUN spacing rule keeps
  this case off the chip.
- The guard's tests, the live-write tests, the rate-rule bench and the clock-gate idle check run as extra benches,
  since the sign-off bench may not look inside the design, so they do not count at a release.
- The top's strip is at 63.9% of its area against 62 +/- 2 (`make hengelo-check`), a tenth of a point inside the
  bound; the outline is held, so a larger top would need less repair area or a new outline.

Open, each with its cause (the project's own rows in `signoff/pending`, which sign-off does not judge, come first):

- Sign-off times an output budget's reference register on the data path's own side, setup against its late clock
  arrival and hold against its early one, with no reconvergence credit, where its timing help counts port budgets
  from the mean arrival. At `scan_out[0]` on release 1.1 that reads both checks 0.111 ns optimistic. The row
  `signoff_output_reference` starts with 'tool:'; tried again on runs r67 and r81 with the same sign-off version,
  whose reports give no path to read the reference's arrival from. Flat timing keeps the early capture with credit at every
  output and stands in for sign-off's setup there, and the 0.2 ns hold tolerance at every port covers the hold side.
- Sign-off's extraction leaves metal fill out, so its timing and power are those of the block without fill
  (`signoff_fill_extraction`, 'tool:'; on runs r67 and r80 its SPEF equals the project's extraction with the fill
  left out, line for line). The project's own extraction with the fill grounded, the worst case for a wire, holds sign-off's
  worst endpoints at both levels above zero and adds 2.41 mW (1.90%) to the block's workload power (`make
  fill-timing-band`, `make fill-timing-top`, `make fill-power`, runs r80 and r81). Floating fill, as the GDS has it, is
  modelled by neither extraction.
- With the fill grounded the block's workload power reads about 150.0 mW against 149 mW, sign-off's 147.23 mW with
  the share that `make fill-power` measured on the release 1.5 layouts (`block_power_with_fill`), a miss in that
  worst case.
- Global route still reaches the clock pins of `u_band1` and `u_band3` by detours. The gcells are 7.2 um from the
  die's origin, and the upper row's pins lie inside one that the abstract's obstruction covers by half, which leaves
  no room for a spaced clock wire; no origin serves both rows (`runs/trace_clock_pins.txt`). The router wires the
  pins directly, and global route prices about 30 ps more latency there.
- The top is 35,744 synthesized standard cells against the requirements' estimate of 22,000. The specification
  corrects the top's planned size by unit.
- Sign-off's power check counts a register's input-pin internal energy about twice (run r36,
  `runs/power_differences.txt`), so its figures read 13 to 14% above `make power-report` at the partition. The target
  was judged by sign-off's figure.
- The passage plan's middle channel carries 106 nets in 178 tracks (60%) at the foot of the lower row on the release
  1.5 top, reported and not judged by `make hengelo-check`, which counts nets, not the five tracks of a clock net
  with the 1.0 um rule.
- The layout flow's transition limit and its extra hold margins are the flow's own, which sign-off does not judge.
  `make band-check` and `make hengelo-check` hold their values in the files (`scripts/check_flow_settings.py`), but
  not what they reach in the layout: a selection in a hook that matched no pins would still pass.
- In sessions with both corners loaded, the flow counts the fast corner's output budgets from the slow corner's late
  arrival, which reads fast-corner setup at the outputs 1.19 ns optimistic on `clk` and 0.24 ns on `pclk` (design
  review R29, `runs/trace_r29.txt`). An output delay has one value for all corners of a mode, so the constraints
  cannot take each corner's own arrival; counted the right way the outputs keep 2.5 ns or more at fast.
- Flat timing reads the top's output hold against a reference register chosen from every level's clock arrivals,
  later than the top's own, so the flow keeps extra hold at the pixel outputs (0.13 ns) by its own margin; a later
  change to the partitions' clock latency can call for more, and `make flat-timing` now fails first.
- Mutants that survive and that no test at the ports can show are listed with their reasons in runs r10, r13 and
  r14; the partition's two survivors at run r80 (`element_valid` and `chain_shift` never reset) are among them.
- The stricter antenna check and the kit's extra DRC rules are not part of CI or of `make signoff`; they ran once on
  each release layout (the layouts of runs r80 and r81 for release 1.5).

`make ci` from a clean clone of commit 5c15cde (release 1.1 with its records, through `.ci/run`, with an empty HOME)
passed all 22 steps in 46 minutes in one lane. In two lanes (commit e0b49f8), a clean clone on five cores (`taskset -c
10-14`) also passed all 22 in 46 minutes, the layout lane on two cores setting the time. A clean clone of the release
commit e8287ad on eight cores (`taskset -c 5-11,14`, while the clean-clone sign-off of run r63 had five others)
passed all 22 in 24 minutes 48 seconds, the mutants of the top (9 minutes 21 seconds) and the top's layout with its
checks (9 minutes 20 seconds) the longest steps. On the whole machine it should take less; that was not measured. A clean clone of the release 1.3 commit 2a19e75 on nine
cores (`taskset -c 6-14`, while the clean-clone sign-off of run r69 had six others) passed all 23 steps in 39 minutes
28 seconds, the top's layout with its checks (26 minutes 20 seconds, on the layout lane's four cores) the longest
step: sign-off's routing check, which now reads the top's 490,171 fill shapes, ended 23 minutes into its sign-off
run (the whole step took 9 minutes 20 seconds without fill at release 1.2). CI of commit 76f9b99, the last before this release, passed in 35.5
minutes on the whole machine.

At release 1.4, CI's layout checks read the ECO layouts before fill, but sign-off's routing check of the top still
took 1,488 s on four cores before fill, so the fill was not the cause. With the lanes at 6 and 9 of 15, a clean
clone of a115b0d passed all 26 steps in 36.8 minutes on the whole machine (run r73), the top's layout with its checks
25.3 minutes of it; CI stays above its 30-minute aim. Its final DEFs equal those of runs r65, r71 and r67.

At release 1.5 CI's layout checks read the final, filled layouts again. A clean clone of 186622e passed all 27 steps
through `.ci/run` with an empty HOME in 16.7 minutes on the whole machine (run r82), while two single-core checks of
the project ran beside it; the top's layout with its checks was the longest step (661 s). Its final DEFs equal those
of runs r80 and r81, so CI now meets its 30-minute aim. The release commit 2144920 passed the same 27 steps in 17.4
minutes (run r85), with the same final DEFs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the locked top-level and partition benches with their reference model, and the project's own benches: the guard's tests, the rate rule and live writes |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/` | `cases/` vectors written by the model, `scan/` the scan chain tracer, `guard/` the guard's hand-made mutants, `live_write/` and `reset_crossings/` the before-repair patches and the allowed list, `test_model.py`, `test_timing_triage.py`, `test_flow_settings.py`, `test_reset_crossings.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | technology set-up generator, floorplan, grid, scan and clock-tree scripts for each level |
| `scripts/` | floorplan check, flow settings check, RC correlation, stage margins, slack split, flat timing, timing triage, clock and crosstalk reports, view timing, reset crossings, CI driver |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, floorplan, design review, integration notes (`doc/integration.rst`), technology baseline (`doc/technology.rst`) |
| `runs/` | the run table and a record of each run that decided something |
| `eco/` | release 1.4's ECO stage, patch and scan script, outside the build; they run at commit f43d2fb |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Required tools

The sign-off command `signoff` is required: only its SIGNOFF PASS counts as signed off. Synthesis, the layout
flow (OpenROAD-flow-scripts in `$FLOW_HOME`), the simulator and the equivalence checker are named in
`tools/README.rst`. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`. Python 3 with NumPy runs the model,
Yosys reads the RTL for the reset-crossing check, and `patch` applies the before-repair patches of its probes.

## Building

`build/` holds every result and may be a link to a scratch disk. From a clean checkout:

    make handoff          # both levels from RTL to GDS, with the partition's views
    make signoff          # whole sign-off of both levels and the project's own checks on them
    make timing-triage    # worst setup and hold endpoints of each level, grouped by path class and unit
    make clock-report     # insertion delay, skew and tree of each clock, by level and corner
    make crosstalk-report # transitions, parallel runs and coupling of the top's nets into the partitions
    make power-report     # workload power of each level by group, unit, SRAM and clock gate, against sign-off
    make port-hold        # hold and setup slack of every top port by group, against the 0.2 ns tolerance
    make reset-crossings  # registers that take a value another reset clears asynchronously, against their reasons

Each level's hand-off views (GDS, LEF abstract, Liberty per corner, netlist, SPEF per corner, SDC per mode) land in
`build/band_beamformer/handoff/` and `build/hengelo_bf/handoff/`. `make check-views` reads them back, and times the
top's Liberty views at every port against the flat extracted netlists (`make check-views-timing`, summary in
`runs/r38_view_timing.txt`). `make handoff` took 2 minutes 42 seconds on fourteen cores for release 1.5. Sign-off took about 14
minutes at the partition on fourteen cores (run r80) and 28 at the top on thirteen (run r81); `make signoff` as a
whole was not timed on release 1.5.

## Test

The CI command is:

    $ make ci

It runs the model's self-test, the live DET_SHIFT tests on the RTL before and after the detector's repair, the
locked bench through sign-off's bench check at both levels, mutants and coverage at both levels (with the guard's
tests, the live-write tests and the rate-rule bench as extra benches of the partition), both flows at full size
through detailed routing, fill and GDS, the layout checks (constraints, macros, supplies, routing and slack) on the
final layouts of both levels, the floorplan checks with the flow's own limits and margins, equivalence of each final
netlist with its RTL, the scan shift simulations and the rate-rule bench on the final netlists, flat timing across
the hierarchy, the four-state check, the reset-crossing check and its probe, the stricter antenna check's two
probes, the timing triage's probe, the power report's probe, the flow settings' probe and `signoff run --early` on
each level. Each run starts in a new build folder under `/var/cache`. It prints one line per step and ends with `N
passed, N failed`.

The steps run in two lanes side by side, each on its own share of the cores that CI was started on. On the whole
machine the function steps take 6 cores, and the layouts with their checks and the probes take the other 9, in the
order that the layouts need. Each step is pinned to its lane's cores with thread counts to match (logs in
`build/ci/`). Started under `taskset -c 10-14`, CI splits those five cores 3 and 2.
