r64 and r65: fill at both levels
================================

Run r64 is the first filled layout of both levels (commit 251680b with the layer values of release 1.2), and run r65
the release layouts, made with the filled layer values (commit f1d97e9) and signed off with ``--record``. The flow's
stages up to detailed routing are unchanged in r64, so its partition is the release 1.2 partition plus fill.

First fill (r64)
----------------

The fill stage left the routed partition as it was: its final DEF without the ``FILLS`` section is byte-identical to
release 1.2 (sha256 dcd1ac39). The stage's checks were seen to fail on bad inputs in a scratch session on the release
1.2 partition: filled without the keep-outs, 287 shapes within 1.0 um of a net with a spacing rule; filled to the
die's edge, shapes in the pin strip on every layer from Metal1 to Metal5.

Sign-off's extraction, read from its log (``parasitics/slow_1p08V_125C.tcl`` and ``.log`` of a partial run on the
filled partition), runs the kit's OpenRCX rules on the database with the fill in it. The same extraction with every
fill shape removed gives a byte-identical SPEF::

    [INFO RCX-0045] Extract 30330 nets, 177065 rsegs, 177065 caps, 224585 ccs      (fill in the database)
    [INFO RCX-0045] Extract 30330 nets, 177065 rsegs, 177065 caps, 224585 ccs      (every fill removed)
    diff of the two SPEFs without their date line: 0 lines

With the fill made shapes of a grounded net the total capacitance is 179.12 pF against 158.85 pF (+12.8%), and
per layer (``make band-correlation`` and ``make hengelo-correlation`` with ``--fill left-out`` and ``grounded``)
Metal2 to Metal5 rise by 10.9, 13.3, 19.2 and 7.0% in the partition and 8.1, 13.2, 14.5 and 9.3% at the top,
TopMetal1 by 5.4%. The flow's layer values were then set to the filled ones (``flow/platform/layer_rc.csv``).

The kit's density deck on the first filled top's merged GDS (4 threads, 19 minutes,
``runs/r64_top_density_excerpt.txt``) passed every global rule: Activ 35.62%, GatPoly 22.19%, Metal1 to Metal5
42.09, 38.52, 39.04, 39.74 and 41.92%, TopMetal1 35.25%, TopMetal2 39.88%.

Release layouts (r65)
---------------------

================================ ======================= ======================= ======================= =======================
Figure                           Partition 1.2 (r56)     Partition 1.3 (r65)     Top 1.2 (r59)           Top 1.3 (r65)
================================ ======================= ======================= ======================= =======================
sign-off setup, slow             +0.563 ns               +0.469 ns               +0.783 ns               +0.475 ns
sign-off hold, fast              +0.085 ns               +0.089 ns               +0.092 ns               +0.074 ns
setup with grounded fill         not measured            +0.436 ns               not measured            +0.335 ns
hold with grounded fill          not measured            +0.092 ns               not measured            +0.118 ns
sign-off power                   31.855 mW               32.275 mW               145.00 mW (block)       146.57 mW (block)
power with grounded fill         not measured            +1.88% an instance      not measured            +2.45 mW (+1.94%) block
stage margins, largest           0.163 ns                0.187 ns                0.217 ns                0.221 ns
overflow, final congestion       0                       0                       0                       0
router DRC                       0                       0                       0                       0
synthesized cells                26,012                  26,012                  35,582                  35,661
utilization                      62.5%                   62.8%                   63.7% (strip)           63.8% (strip)
weak drivers (over 300 um, 1x)   2                       0                       2                       0
RC correlation, filled           not measured            within 2.14%            not measured            within 2.66%
================================ ======================= ======================= ======================= =======================

Density of the filled partition GDS by the kit's deck (``runs/r65_band_density_excerpt.txt``), with release 1.2's
(run r60) in brackets: Activ 35.89% (35.84), Metal1 41.22% (28.95), Metal2 35.76% (13.66), Metal3 36.79% (17.31),
Metal4 37.50% (13.77), Metal5 42.66% (10.49); no 800 x 800 um window fails. TopMetal1 5.75% and TopMetal2 0% are
the top's layers and fail TM1.c and TM2.c here as expected. The merged top: sign-off's density check (``drc/density.log`` of run r65) gives Activ
35.65%, GatPoly 22.11%, Metal1 to Metal5 41.97, 38.13, 38.99, 39.47 and 41.86%, TopMetal1 34.81% and TopMetal2
39.88%, with no marker on any global or window rule (release 1.2: Activ 34.08%, Metal1 to Metal5 9.3 to 27.5%,
TopMetal1 13.47%, and M2Fil.h to M5Fil.h in 35 windows each).

Stage margins against sign-off's own (unfilled) slack: partition within 0.187 ns, top within 0.221 ns, 0 of 100
beyond 0.3 ns in every mode, check and corner (``make band-margins``, ``make hengelo-margins``). Global route against
the router's timing of the filled extraction is within 0.108 ns (partition) and 0.133 ns (top).

Own checks on r65 (``make scan-check-band scan-check-top four-state equiv-band equiv-top flat-timing
rate-rule-netlist port-hold check-views-timing``, 3 minutes on four cores): all pass. Flat timing gives func setup
+0.408 ns (slow), +0.030 ns with coupling doubled, and hold -0.015 ns (fast) at ``pix_data[6]`` against its -0.2 ns
budget, -0.023 ns with coupling removed, so that output keeps 0.177 ns of hold tolerance against the 0.2 ns that
release 1.2 kept at every pixel output (listed, ``pixel_output_hold_flat``). Every crossing of the partition edge
keeps +0.082 ns of hold or more.

Fill in numbers: the partition holds 223,259 fill shapes, the top 490,340 and 104,607 decap cells; 32 nets in the
partition and 332 at the top keep fill 1.0 um away; no fill lies in a partition's outline on Metal1 to Metal5
(``post_fill: 0 faults`` at both levels).

Timing and power with fill
--------------------------

``make fill-timing-band`` and ``make fill-timing-top`` extract each final DEF with the kit's OpenRCX rules twice,
with the fill left out (the same SPEF as sign-off's own) and with it grounded, time both in each mode and corner
with sign-off's constraints, and give each of sign-off's 100 worst endpoints of every group its own change in
slack. Partition (``build/fill_timing/band_beamformer/summary.txt``)::

    mode   check  corner  signoff    delta   filled
    func   setup  slow      0.469  -0.1049    0.436
    func   setup  fast      1.798  -0.0311    1.767
    func   hold   slow      0.294  -0.0186    0.299
    func   hold   fast      0.089  -0.0062    0.092
    shift  setup  slow     14.123  -0.1020   14.021
    shift  hold   fast      0.089  -0.0062    0.092

Top (``build/fill_timing/hengelo_bf/summary.txt``)::

    mode   check  corner  signoff    delta   filled
    func   setup  slow      0.475  -0.1565    0.335
    func   setup  fast      2.396  -0.0473    2.364
    func   hold   slow      0.393  -0.0265    0.405
    func   hold   fast      0.074  -0.0052    0.119
    shift  setup  slow     28.125  -0.1917   28.070
    shift  hold   fast      0.074  -0.0052    0.119

The top's own capacitance rises 10.8% with the fill grounded (Metal2 to Metal5 +8.0, +12.9, +13.1 and +9.5%,
TopMetal1 +4.2%), and the partitions come in through views that already count their fill.

``make fill-power`` runs the workload once on both final netlists and gives the typical-corner power with each
extraction: the block from 126.138 to 128.588 mW by its own method (+2.450 mW, +1.94%), each partition +1.88% and
the top's own nets +2.49%. Applied to sign-off's block figure of 146.57 mW (4 x 32.275 mW and 17.47 mW of the top's own cells) that is
149.02 mW as an absolute change and 149.41 mW as a relative one, against the 149 mW target: with the fill grounded,
the worst case for a wire, the block misses the target by up to 0.41 mW. Floating fill, as built, adds less.

Crosstalk
---------

``make crosstalk-report`` on the release top, once with the flow's SPEF (fill grounded) and once with an extraction
of the same layout with the fill left out: 0 of 377 nets break the rule in either. The worst glitch on a net sampled
in ``clk`` is 0.169 V (``net6398``) with the fill grounded and 0.118 V with it left out, and the scan enable into
``u_band2`` reads 0.234 and 0.238 V against 0.24 V. Release 1.2 had 1 of 360 over the rule (0.281 V). Fill floats in
the GDS, which neither extraction models; a pair of nets on either side of one fill shape stands at least 1.84 um
apart (2.42 um beside a spaced net).

Passages and clock pins
-----------------------

``make hengelo-check`` passes: every passage cut under 50% of its tracks, the middle channel's foot at 60%
(reported, not judged; 62% at release 1.2). The 197 clock nets above the leaves and into the partitions carry the
1.0 um rule. Global route still reaches ``u_band1/clk`` and ``u_band3/clk`` by detours (21 and 23 guides against 5
for ``u_band0``) on leaf nets of 33 um, as traced in ``runs/trace_clock_pins.txt``.

Not run
-------

* The kit's extra rules with density on the release top (``make decks-top``, over two hours); a first start on the
  re-streamed partition GDS was stopped.

The stricter antenna check (``make antenna-band``, ``make antenna-top``, 10 and 34 minutes) marks no gate at either
level. ``make decks-band`` (``runs/r65_decks_band_excerpt.txt``, 24 minutes) fails only TM1.c and TM2.c, the global
density of the top's layers.
* The clean-clone rebuild and a CI run of the release commit. ``signoff run --release`` passed at both levels in run r66
  (``runs/r66_band_release_excerpt.txt``, ``runs/r66_top_release_excerpt.txt``).
