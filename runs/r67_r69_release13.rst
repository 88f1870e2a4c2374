Runs r67 to r69: the release 1.3 top, its release run and the clean-clone rebuild
=================================================================================

Run r67 is the release 1.3 top rebuilt from the clock tree on with 0.13 ns of extra hold at the pixel outputs in the
flow (commit 06e3e04, was 0.05 ns), signed off with ``--record``; the partition is that of run r65, unchanged (GDS
sha256 8c8dfc8f). Run r68 is ``signoff run --release`` of that top, and run r69 the clean-clone rebuild of the release
commit. Every figure below names its run.

Pixel output hold (r67)
-----------------------

Flat timing of the r65 top at the fast corner with coupling removed left ``pix_data[6]`` 0.023 ns under its -0.2 ns
budget (0.177 ns of the 0.2 ns hold tolerance). Flat timing takes the ports' reference register from the clock
arrivals of every level, and the partitions' registers arrive later than the top's own (0.82 to 1.04 ns against 0.86
to 0.95 ns), so it reads the pixel outputs' hold about 0.07 ns tighter than the flow, whose 0.05 ns of extra hold did
not cover that. The flow now keeps 0.13 ns more at those ports (the 0.073 ns that flat timing read under the flow's
margin, and 0.057 ns beside it); the pixel outputs have over 2 ns of setup slack. The top was rebuilt from the tree on
(2 minutes 47 seconds on eight cores): three of the 17 pixel outputs' hold cells went from ``sg13g2_dlygate4sd2_1`` to
``sg13g2_dlygate4sd3_1``, with the same cell count (35,449 instances in the netlist).

``scripts/flat_timing.tcl`` now reports the pixel outputs' worst hold in every summary and fails a run with any pixel
output under the tolerance, or with one of the 17 untimed. Seen failing once on the r65 top (``make flat-timing
FLAT_RUNS=func:fast:0`` on its netlist and SPEF)::

    hold pixel_outputs worst -0.023 tolerance 0.177 failing_endpoints 1 from u_compounder.u_divider.quotient[6]$_DFFE_PN0P_/Q to pix_data[6]
    flat_timing: 1 pixel outputs untimed or under the 0.2 ns hold tolerance at func_fast_x0

On r67 (``make flat-timing``, every run passing)::

    func fast, coupling x 1:  hold pixel_outputs worst 0.105 tolerance 0.305 (pix_data[2])
    func fast, coupling x 0:  hold pixel_outputs worst 0.099 tolerance 0.299 (pix_data[6])
    func fast, coupling x 2:  hold pixel_outputs worst 0.105 tolerance 0.305 (pix_data[2])

Flat timing otherwise: func setup +0.408 ns (slow), +0.030 ns with coupling doubled; hold +0.098 ns (fast), +0.048 ns
with coupling removed (``scan_out[0]``, against its -0.2 ns budget); across the partition edge +2.105 ns setup
(coupling doubled) and +0.086 ns hold (coupling removed); the core reset into every partition met in clk; no register
clear reaches an enabled SRAM input. The settings check holds 0.13 ns (``make flow-settings-probe``: 37 passed, with
0.13 loosened to 0.05 caught).

The same make of the rebuilt top also filled and streamed the partition's GDS again, with new time stamps, though
nothing in it changed: the fill rules were written anew on every make, and the flow's fill stage follows their date.
The rules file is now moved in only when its content changes (commit 28d3326), and two ``make handoff`` in a row leave
both GDS byte-identical. The partition's judged GDS (8c8dfc8f, run r65) was put back from a copy of it before r67.

Top layout and checks (r67)
---------------------------

================================ ======================= =======================
Figure                           Top 1.3 (r65)           Top 1.3 (r67)
================================ ======================= =======================
sign-off setup, slow             +0.475 ns               +0.475 ns
sign-off hold, fast              +0.074 ns               +0.074 ns
setup with grounded fill         +0.335 ns               +0.335 ns
hold with grounded fill          +0.118 ns               +0.118 ns
block power, sign-off            146.57 mW               146.57 mW
block power with grounded fill   +2.45 mW (+1.94%)       +2.45 mW (+1.94%)
stage margins, largest           0.221 ns                0.221 ns
overflow, final congestion       0                       0
router DRC                       0                       0
cell area, sign-off              726,961 um2             726,967 um2
utilization (strip)              63.8%                   63.8%
weak drivers (over 300 um, 1x)   0                       0
RC correlation, filled           within 2.66%            within 2.74%
pixel output hold, flat, x 0     -0.023 ns               +0.099 ns
least port hold tolerance        0.291 ns                0.291 ns (``scan_in[0]``)
================================ ======================= =======================

Sign-off r67: SIGNOFF PASS, 30 checks, with the kit's density rules on the merged GDS (Activ 35.65%, GatPoly 22.11%,
Metal1 to Metal5 41.97, 38.12, 38.99, 39.47 and 41.84%, TopMetal1 34.81%, TopMetal2 39.88%, no marker;
``runs/r67_top_signoff_excerpt.txt``). Setup +0.4751 ns, hold +0.0736 ns, block power 146.57 mW, die 6,011,160 um2.

Own checks on r67, all passing: ``make hengelo-check`` (settings, utilization 63.8%, passages), ``make port-hold``
(least tolerance 0.291 ns at ``scan_in[0]``, pixel outputs 0.496 ns by the top's views), ``make equiv-top``, ``make
scan-check-top``, ``make four-state``, ``make check-views-timing``, ``make hengelo-correlation`` (within 2.74% on
TopMetal1 C, every signal layer under 5%), ``make hengelo-margins`` (0.221 ns, 0 of 100 beyond 0.3 ns in any mode,
check and corner), ``scripts/weak_drivers.py`` (0 of 42,960 nets).

``make fill-timing-top`` (``build/fill_timing/hengelo_bf/summary.txt``): grounded fill moves sign-off's worst setup
from +0.475 to +0.335 ns (slow) and hold from +0.074 to +0.118 ns (fast), as on r65; the top's own capacitance rises
10.8%. ``make fill-power``: block from 126.137 to 128.587 mW by its own method (+2.450 mW, +1.94%), so 149.02 to
149.41 mW on sign-off's 146.57 mW with the fill grounded, a miss of the 149 mW target in that worst case
(``block_power_with_fill``, kept).

``make crosstalk-report`` with the flow's SPEF (fill grounded) and with the extraction that leaves the fill out: 0 of
377 nets break the rule in either; the worst net sampled in ``clk`` reads 0.118 V in both, the scan enable into
``u_band2`` 0.234 V (grounded) and 0.185 V (left out) against 0.24 V; setup +2.105 ns with every coupling doubled, hold
+0.086 ns with it removed.

The kit's extra rules with density on the filled top (``make decks-top``, 67 minutes on three cores,
``runs/r67_decks_top_excerpt.txt``): 862 rules and density, 0 violations, on the same top GDS as sign-off r67 (sha256
aead1ead). With ``make decks-band`` on the r65 partition (only TM1.c and TM2.c, the global density of the top's layers,
fail there, and both pass on the merged top) this closes ``top_extra_drc_rules``.

The stricter antenna check on the r67 top (``make antenna-top``, 37 minutes on one core, after its two probes passed
and failed as they must): 0 gates marked.

Tool rows tried again (r67)
---------------------------

The sign-off version is 1.6d, as when both rows were written. ``signoff_fill_extraction``: sign-off's slow-corner SPEF
of r67 equals, line for line but the date, the project's extraction of the same database with every fill shape left
out (``make fill-extraction-top``, ``left_out_slow.spef``), and differs from the one with the fill grounded; the row
stands. ``signoff_output_reference``: r67's timing reports give each output's slack but no path from which to read the
reference register's arrival; the row stands as read on r44.

The partition's views were checked against the corrected trap in sign-off's closing help (a timing view for each
corner in a session of its own): ``make band-abstract`` already writes each corner in its own session, and the fast
view's clock-to-output at ``beam_data[0]`` is 0.77 ns against 1.93 ns in the slow view.

Release run (r68)
-----------------

``signoff run --release`` on the r67 top, alone on the machine with twelve checks side by side, the release commit
2a19e75 checked out (``runs/r68_top_release_excerpt.txt``): SIGNOFF PASS, 31 checks, the record check passing against
``runs/signoff.csv`` (23 of 23 figures), mutants by the design's own bench alone 28 of 30 and control 18 of 20. The
partition's release run is r66 on the same partition GDS (8c8dfc8f): SIGNOFF PASS, 30 checks, 28 of 30 and 17 of 20.

Clean clone (r69)
-----------------

A clone of the release commit 2a19e75 in a new folder, with an empty build folder under ``/var/cache``, ran ``make
handoff`` and then ``make signoff`` (``runs/r69_clean_clone_excerpt.txt``).

``make handoff`` took 5 minutes 10 seconds on five cores, and the final DEFs of both levels are byte-identical to those
of runs r65 and r67 (sha256 95c6cdc7 and da9f4c3a). ``make signoff`` took 80 minutes 46 seconds on six cores, while CI
ran on nine others, and ended without error: SIGNOFF PASS at both levels (30 and 31 checks, the record check passing
against ``runs/signoff.csv``), with every figure equal to r65 and r67 (partition 32.275 mW, setup +0.469 ns, hold
+0.089 ns; block 146.57 mW, top setup +0.475 ns, hold +0.074 ns, die 6,011,160 um2). Every own check that ``make
signoff`` runs passed: scan shift of 4 and 20 chains, the four-state check, equivalence of both levels, both floorplan
checks with the flow settings, flat timing with the pixel outputs' hold (+0.099 ns with coupling removed), RC
correlation of both levels against the filled extraction, the rate-rule bench on the partition's netlist, and the
stage margins of both levels.

CI of the same commit, from a second clean clone through ``.ci/run`` with an empty HOME on nine cores (``taskset -c
6-14``): 23 passed, 0 failed in 39 minutes 28 seconds; the top's layout with its checks (1,580 s on the layout lane's
four cores) was the longest step.

Not run in the clone: the release runs and the checks outside ``make signoff`` (crosstalk report, port hold, view
timing, fill timing and power, decks, stricter antenna check), which ran in the project's build on the identical
layouts (r65 and r67).
