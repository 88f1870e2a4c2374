Technology and flow set-up
==========================

Hengelo-BF is laid out at two levels. The partition ``band_beamformer`` (three SRAMs) is hardened once and placed
four times in the top level ``hengelo_bf``, which adds its own logic, four line-buffer SRAMs and the channels between
the partitions. Both levels are built in IHP SG13G2, read from ``$PDK_ROOT/ihp-sg13g2``, with OpenROAD-flow-scripts
(ORFS) from ``$FLOW_HOME``. Synthesis runs outside ORFS, and ORFS takes its netlist as given from the floorplan to the
GDS (``tools/README.rst`` names the tools of each step). The partition routes signals on Metal2 to Metal5 and brings
its supplies out on TopMetal1. The top routes signals on Metal2 to TopMetal1, crossing the partitions on TopMetal1,
and has its supply pins on TopMetal2.

Both levels read one run-time platform, ``build/platform/ihp-sg13g2``, written by ``make platform``. The values below
are the baseline for the next block on this kit and flow. Unless another run is named, figures are measured on the
build of 2026-12-23 in ``build/``, which holds the layouts of sign-off runs r19 (partition, commit 17e8aec) and r21
(top, commit 395a323). Values that are only set name the file that sets them.

Run-time platform
-----------------

``flow/platform/make_platform.py`` writes the platform from the kit, the stock ORFS platform
(``$FLOW_HOME/platforms/ihp-sg13g2``) and ``flow/platform/layer_rc.csv``, which holds the wire values of both levels.
The kit's views are linked from ``libs.ref``, not copied. ``build/platform/ihp-sg13g2.inputs`` keeps a hash of the
generator, the wire values and the stage hook (``tools/hooks/stage.tcl``), and the platform is written again only
when one of them changes. A new platform reruns both levels, and a rebuilt partition gets a new GDS stream even where
its DEF is identical, so it must be signed off again before the top (runs r13 and r17).

We compared ``build/platform/ihp-sg13g2`` file by file with the installed stock platform and with the kit. These are
all the differences.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - File
     - Stock platform
     - Generated platform
     - Reason, source
   * - technology LEF
     - its own copy: TopMetal1 pitch 2.28 um, TopVia rules ``viagen56`` and ``viagen67``, a wire extension of
       0.10 um on Metal2, no spacing table on TopMetal2
     - the kit's ``libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef``, unedited: TopMetal1 pitch 3.28 um, rules
       ``viaTop1Array`` and ``viaTop2Array``
     - the kit's LEF has the TopMetal1 via rule that the supply grid uses (``signoff/band_beamformer.toml``,
       commit d845d42)
   * - cell LEF
     - bus characters ``<>``
     - the kit's ``sg13g2_stdcell.lef``, bus characters ``[]``, the same 84 cells
     - kit views throughout
   * - cell Liberty
     - revision 0.1.3
     - the kit's revision 0.1.4, with pin capacitance ranges, for slow, typical and fast
     - sign-off reads the kit's files too. On the stock copy it read up to 0.22 ns more setup slack at the top than
       the flow saw (run r12, ``signoff/band_beamformer.toml``)
   * - SRAM views
     - 10 macros, without the two 256x32 macros
     - LEF, GDS, CDL and Liberty of ``RM_IHPSG13_1P_256x32_c2_bm_bist``, ``RM_IHPSG13_1P_64x64_c2_bm_bist`` and
       ``RM_IHPSG13_2P_256x32_c2_bm_bist`` from ``libs.ref/sg13g2_sram``
     - the 64x64 views are identical, the others exist only in the kit
   * - cell GDS and CDL
     - own copies
     - the kit's files (the GDS is identical, the CDL differs from the stock copy)
     - kit views throughout
   * - layer map, KLayout files, extraction rules
     - ``sg13g2.map``, ``sg13g2.lyt``, ``sg13g2.lyp``, ``rcx_patterns.rules``
     - copied unchanged, DRC and LVS decks linked
     - the same files as the stock platform
   * - ``setRC.tcl``
     - one set for every corner, from correlation on other designs (Metal2 2.54 ohm/um, 0.169 fF/um)
     - wire values per level, chosen by ``LAYER_RC``, capacitance scaled per corner, signal estimates on Metal2
       and Metal3 and clock estimates on Metal4 and Metal5
     - see Wire values and extraction
   * - ``make_tracks.tcl``
     - mixed pitches, TopMetal1 at 2.28 um from 1.46 um
     - Metal1 to Metal5 on one 0.48 by 0.42 um grid, TopMetal1 at 3.28 um from 1.64 um
     - see Tracks
   * - ``fastroute.tcl``
     - adjustment 0.05 on Metal2 to Metal5
     - 0.65, 0.5, 0.15 and 0.15
     - see Tracks
   * - ``derate.tcl``
     - none
     - sources the stage hook, which reserves the delay cells for hold repair
     - the flow sources this file after the constraints in every stage, and it sets no derate
   * - ``cells/*.txt``
     - none
     - clock, hold, dont-use, fill and port-barred lists
     - read by synthesis and by ``scripts/check_floorplan.py``

The generated ``config.mk`` changes these variables against the stock one:

* ``LIB_FILES`` is the slow corner's (stock: typical).
* ``DONT_USE_CELLS`` adds the tristate drivers, ``sg13g2_antennanp`` and nothing else.
* ``FILL_CELLS`` are ``sg13g2_fill_1``, ``_2``, ``_4`` and ``_8``. The stock list holds ``sg13g2_decap_4`` and
  ``sg13g2_decap_8`` in place of the two larger fills.
* ``MIN_BUF_CELL_AND_PORTS`` is ``sg13g2_buf_2`` (stock: ``sg13g2_buf_1``, which is on the port-barred list).
* ``HOLD_CELLS``, ``CLOCK_CELLS``, ``CTS_BUF_LIST``, ``INPUT_PORT_BUFFER``, ``OUTPUT_PORT_BUFFER`` and
  ``MAKE_TRACKS`` are new.
* The pad ring block is gone. The stock file adds the pad cells' LEF and Liberty whenever ``FOOTPRINT_TCL`` is set,
  and the top sets it for its pin script. The pad frame variables, ``REMOVE_CELLS_FOR_LEC`` and the derivation of
  ``ABC_CLOCK_PERIOD_IN_PS`` are dropped as well.

``PDN_TCL``, ``FILL_CONFIG`` and the latch and clock-gate map files still point into the stock platform. Each level
sets its own ``PDN_TCL``. The ABC and map file settings have no effect, since the flow does not synthesize.

``derate.tcl`` finds the stage hook from the path by which the flow sources it (``build/platform/ihp-sg13g2/``
in the checkout), cut by name without resolving the link ``build``. A build folder that is shared or copied between
checkouts therefore sources the hook of the checkout that runs the flow, and the generated platform holds no path
of the checkout. Sourced by its resolved path under the scratch disk, it finds no hook and the stage stops.

Cells
-----

The kit marks no cell for clocks and has no tap or end-cap cells, so the lists below are ours. They are set in
``flow/platform/make_platform.py`` unless another file is named.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Role
     - Cells
     - Reason
   * - clock cells
     - ``sg13g2_buf_2`` to ``_16``, ``sg13g2_inv_2`` to ``_16``, ``sg13g2_lgcp_1``, ``sg13g2_slgcp_1``
     - buffers and inverters of drive 2 and up and the two clock gates. The partition's floorplan check
       (``scripts/check_floorplan.py``) fails if any other cell drives a clock net.
   * - clock tree buffers
     - ``sg13g2_buf_4``, ``sg13g2_buf_8``, ``sg13g2_buf_16``
     - ``CTS_BUF_LIST`` at the top. The partition's ``CTS_ARGS`` (``tools/flow.mk``) name only ``sg13g2_buf_4``
       and ``sg13g2_buf_8`` from release 1.1 on (see Changes at release 1.1).
   * - clock gates
     - ``sg13g2_slgcp_1``, instantiated in ``rtl/clock_gate.sv``
     - Gates stay where the RTL puts them, with the test enable on ``scan_en``, and are never added by a tool, so
       both gates are on the dont-use list. The synthesized netlists of the r19 and r21 build hold 14 and 17.
   * - hold cells
     - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``
     - barred in synthesis and reserved for hold repair by the stage hook. The partition's floorplan check fails on a
       delay cell that hold repair did not insert.
   * - dont-use
     - ``sg13g2_lgcp_1``, ``sg13g2_slgcp_1``, ``sg13g2_sighold``, ``sg13g2_dfrbp_2``, ``sg13g2_ebufn_*``,
       ``sg13g2_einvn_*``, ``sg13g2_antennanp``
     - the clock gates as above. Tristate drivers and the signal holder have no use in a synchronous core.
       ``sg13g2_dfrbp_2`` is barred as in the stock platform for its pin access. The diode is placed by name only.
   * - port buffers
     - ``sg13g2_buf_2`` on inputs, ``sg13g2_buf_4`` on outputs
     - Every switching partition port gets a buffer of its own, kept as placed
       (``flow/band_beamformer/post_floorplan.tcl``, 92 in r19), so that the weakest drive of a function never sits
       on a port. ``cells/port_barred.txt`` (45 cells, the lowest drive of each family in the Liberty) lists what
       the floorplan check bars from ports.
   * - tie cells
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - one per port in synthesis. Scan stitching removes the ties on the ``scan_out`` ports it drives.
   * - tap and end cap
     - none
     - The kit has none, so rows are only cut beside macros (``tapcell.tcl``). The top cuts them with a halo of
       the pin gap and drops pieces under 20 um (``flow/hengelo_bf/tapcell.tcl``).
   * - fill
     - ``sg13g2_fill_1``, ``_2``, ``_4``, ``_8``
     - plain fill, no decap cells (no reason is recorded)
   * - antenna diode
     - ``sg13g2_antennanp``
     - One diode per partition input beside its port buffer (67 in r19), because the abstract carries no antenna
       values for the top's router. At the top one beside every partition input, and beside each gate that a
       partition output drives where the abstract gives no diffusion area (264 in r21,
       ``flow/hengelo_bf/pre_global_route.tcl``), then antenna repair with a 30% ratio margin after global route
       (``post_global_route.tcl``). The stricter antenna check marked no gate at either level (run r23).
   * - scan flops
     - ``sg13g2_sdfrbpq_1``, ``_2``, ``sg13g2_sdfrbp_1``, ``_2``
     - the muxed-scan twins of ``dfrbpq`` and ``dfrbp``, swapped in after the floorplan (``scan_swap.tcl``,
       ``scan_replace.tcl``). Reset synchronizer stages stay plain (``SCAN_EXCLUDE``).
   * - lockup latches
     - none
     - No chain mixes clocks. The top has three chains in ``clk`` and one in ``pclk``.

Synthesis (``tools/synth.tcl``) reads the slow corner's Liberty alone, for the cells, the SRAMs and at the top the
partition's slow view. It bars the dont-use and hold lists and reads the technology and macro LEFs, because without
them its wire estimate falls back on the library's wire load model. Registers keep their RTL names and polarity so
that the equivalence check and the RTL-based checks pair them one to one. It puts in no port buffers, but its timing
estimate counts an ``sg13g2_buf_4`` at each port, as layout later places them.

Corners and derates
-------------------

======== ========================================== ========================================
Corner   Cells (``libs.ref/sg13g2_stdcell/lib``)    SRAMs (``libs.ref/sg13g2_sram/lib``)
======== ========================================== ========================================
slow     ``sg13g2_stdcell_slow_1p08V_125C.lib``     ``*_slow_1p08V_125C.lib``
typical  ``sg13g2_stdcell_typ_1p20V_25C.lib``       ``*_typ_1p20V_25C.lib``
fast     ``sg13g2_stdcell_fast_1p32V_m40C.lib``     ``*_fast_1p32V_m55C.lib``
======== ========================================== ========================================

The kit has no fast SRAM view at -40 C, so the SRAMs are timed at -55 C there. Synthesis uses the slow corner alone.
The layout flow loads the slow and fast corners together (``CORNERS = slow fast`` in both ``config.mk``), except in
global route, which loads the slow corner alone (see Stage margins). Each level's timing view is written for each
of the three corners in a session of its own, since with several corners loaded the fast view took the slow
clock-to-output (``tools/flow.mk``). Sign-off reads the same three Liberty files in place (``signoff/band_beamformer.toml``).

The constraints set 0.2 ns of setup and 0.05 ns of hold uncertainty on every clock and derates of 0.95 early and
1.05 late on cells and nets (``constraints/band_beamformer.sdc``, ``constraints/hengelo_bf.sdc``). The uncertainties
are the least that the limits files allow (``uncertainty_ns = [0.05, 0.2]`` in ``signoff/*.limits.toml``).

The kit's extraction rules are nominal. Sign-off extracts each level once and scales only the capacitance per corner
(``*C_UNIT`` of 1.12 at slow, 1 at typical and 0.88 at fast in ``build/signoff/*/parasitics/*.spef``), leaving
resistance nominal. The flow does the same in three places: its estimates (``CAPACITANCE_SCALE`` in
``make_platform.py``), the SPEF of each corner for the timing views (``CORNER_CAPACITANCE`` in ``tools/flow.mk``) and
the correlation script (``SIGNOFF_CAPACITANCE`` in ``scripts/rc_correlation.py``).

Wire values and extraction
--------------------------

Sign-off extracts with ``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules`` of the kit and sets the cut
resistances of the technology LEF before it does (``build/signoff/*/parasitics/slow_1p08V_125C.tcl``). The flow's
final extraction uses ``rcx_patterns.rules`` of the platform, which is identical to that kit file and to the stock
platform's copy. The rules hold one nominal corner.

The flow's estimates before routing take per-layer values from ``flow/platform/layer_rc.csv``, one set for each
level. Each value is the mean over the routed wires of an extraction of a signed-off layout with the rules above,
with each segment's coupling counted once. Metal1 carries no routed signal wire at either level and keeps values
from the technology LEF (resistance 0.135 ohm/sq at 0.16 um). The table gives nominal values. The rules' resistance is
that of a minimum-width wire, and the extraction columns are ``make band-correlation`` and ``make
hengelo-correlation`` on the layouts of r19 and r21 (``build/*/correlation/correlation.tsv``, slow corner divided by
1.12).

============ ========== ============ ========== ============ ============ ============ =========
Layer        Level      R flow       R rules    R extracted  C flow       C extracted  C error
                        (ohm/um)     (ohm/um)   (ohm/um)     (fF/um)      (fF/um)
============ ========== ============ ========== ============ ============ ============ =========
Metal1       both       0.8438       0.6875     no wire      0.1400       no wire
Metal2       partition  0.4321       0.4400     0.4326       0.1273       0.1273       +0.00%
Metal3       partition  0.4400       0.4400     0.4400       0.1484       0.1478       +0.42%
Metal4       partition  0.4313       0.4400     0.4326       0.1293       0.1342       -3.64%
Metal5       partition  0.4400       0.4400     0.4400       0.1264       0.1298       -2.62%
Metal2       top        0.4324       0.4400     0.4326       0.1309       0.1313       -0.35%
Metal3       top        0.4400       0.4400     0.4400       0.1513       0.1508       +0.31%
Metal4       top        0.4387       0.4400     0.4393       0.1471       0.1478       -0.45%
Metal5       top        0.4400       0.4400     0.4400       0.1367       0.1436       -4.81%
TopMetal1    top        0.01097      0.01098    0.01098      0.1327       0.1311       +1.26%
============ ========== ============ ========== ============ ============ ============ =========

Resistance agrees within 0.31% on every compared layer. The limit is 5% in R and C per signal layer, and a layer
with under 10,000 um of routed wire is not compared. Both levels pass. The top's Metal5 capacitance, 4.81% below
extraction, is the closest to the limit.

The values got here in four steps, each a trap worth knowing:

* The first values counted each segment's coupling twice and read capacitance 18 to 33% above the routed layouts.
  They were taken again from the partition of r10 and the top of r11 (commit 26f9155).
* The top first used the partition's values, which put its Metal4 and Metal5 capacitance 17% and 25% under its own
  extraction. The top now has its own set, chosen by ``LAYER_RC = top`` in ``flow/hengelo_bf/config.mk``
  (commit 92b5137).
* The top's Metal5 extraction moves from layout to layout. One layout came out 8.6% off the flow's value (commit
  6058b35), and after the change to LANES = 3 the flow read 6.4% above extraction. Metal3 and Metal5 at the top are
  now the means of the r11 and r14 extractions (commit 58050cb, run r14).
* TopMetal1 had no value at the top, although signals cross the partitions there (commit 26f9155).
* Release 1.2's spacing rules and narrower strip moved the top's Metal4 extraction by 7% from layout to layout
  (0.1365, 0.1372 and 0.1454 fF/um nominal, runs r55, r57 and a first build of r59). Metal5 at the top is now
  r55's extraction (0.1424 fF/um) and Metal4 the mean of those three and r11's (0.1415 fF/um). On the release 1.2 top
  (run r59) the largest error is 2.57% (Metal4), and 1.6% at the partition (runs r56, r60).
* The filled top's Metal5 extraction moved as well: 1.5531e-04 pF/um nominal on release 1.3 (run r67) and
  1.4837e-04 on the first release 1.5 top, which read 6.2% under the flow's value of r64. The filled value is now
  the mean of the two, 1.5184e-04, and the release 1.5 top reads +2.42% (run r81).

The via resistances of ``setRC.tcl`` are the stock platform's (2 ohm a cut on Via1 to Via4, 0.4 on TopVia1, 0.22 on
TopVia2), a tenth of the technology LEF's 20, 4 and 2.2 ohm that both extractions use. The correlation compares wire
segments only, so these values are not checked.

Tracks
------

======================= ================ ================ ===========================================
Layer                   Stock (x, y)     Generated (x, y)  Kit LEF pitch, direction
======================= ================ ================ ===========================================
Metal1                  0.48, 0.48       0.48, 0.42       0.42, horizontal
Metal2                  0.42, 0.42       0.48, 0.42       0.48, vertical
Metal3                  0.48, 0.48       0.48, 0.42       0.42, horizontal
Metal4                  0.42, 0.42       0.48, 0.42       0.48, vertical
Metal5                  3.48, 0.48       0.48, 0.42       0.42, horizontal
TopMetal1               2.28 from 1.46   3.28 from 1.64   3.28 from 1.64, vertical
TopMetal2               4.0 from 2.0     4.0 from 2.0     4.0 from 2.0, horizontal
======================= ================ ================ ===========================================

Pitches are in um. Metal1 to Metal5 share one grid with no offset, 0.48 um across (the site width) and 0.42 um along
the rows (a ninth of the 3.78 um row), which matches the kit LEF's pitch of every layer in its preferred direction.
The stock vertical pitches of 0.42 um are off the site grid, and its TopMetal1 tracks follow its own LEF's 2.28 um
pitch.

The global router's capacity adjustments are set per level. Higher values leave fewer tracks to global route.

============ ====================== ======================================= ============
Layer        Partition              Top                                     Stock
============ ====================== ======================================= ============
Metal2       0.65                   0.2                                     0.05
Metal3       0.5                    0.2                                     0.05
Metal4       0.15                   0.1                                     0.05
Metal5       0.15                   0.1                                     0.05
TopMetal1    not routed             0.0                                     not routed
============ ====================== ======================================= ============

The partition's values come from the platform's ``fastroute.tcl`` and are set again before global route
(``PRE_GLOBAL_ROUTE_TCL`` in ``flow/band_beamformer/config.mk``), because the global router does not keep those of
the floorplan step. No reason is recorded for the values themselves. With them and a placement density of 0.60,
global route ends without overflow (run r12, where a density of 0.66 left one track over on Metal3, commit c879727).

The top's values are in ``flow/hengelo_bf/pre_global_route.tcl``. Its cells fill only the strip, while the margins
and channels need every track for the nets to and from the partitions, so the lower layers keep more tracks than
the platform leaves them. TopMetal1 reaches no cell pin and keeps all its tracks. At 0.3 it left two tracks on
gcell edges at the partition edges and three clock leaf nets overflowed (run r12, commit 487aee6). The partition's
abstract leaves TopMetal1 open apart from its supply straps, so that about 100 top nets cross the lower partitions
there (run r03). Global route ends without overflow at both levels (flow logs of the r19 and r21 layouts).

Clock tree
----------

====================== ====================================== ==========================================
Setting                Partition                              Top
====================== ====================================== ==========================================
``CTS_CLUSTER_SIZE``   8                                      8
buffers                ``sg13g2_buf_4``, ``_8`` (1.1)         ``sg13g2_buf_4``, ``_8``, ``_16``
skew bound             200 ps (``CTS_ARGS``)                  none set
buffer distance        not set                                not set
non-default rules      none                                   none
repair after the tree  ``SKIP_CTS_REPAIR_TIMING = 1``, then   the same, with ``post_cts.tcl``
                       ``post_cts.tcl``
====================== ====================================== ==========================================

The kit's fanout limit of 8 binds the clock too, so no leaf drives more than 8 sinks. In the partition the tree
builder spent 800 ps of skew on timing without a bound, which breaks sign-off's rule on the registers at the ports
(3% of the period with macros). A bound of 200 ps gave 129 ps (run r02). ``CTS_ARGS`` replaces the flow's own tree
options, so ``tools/flow.mk`` repeats the leaf size and buffers there. The partition's registers are reached 1.36 ns
after the clock pin at the slow corner with 92 ps of skew (run r13, ``doc/floorplan.rst``).

The top runs the flow's tree options without a skew bound. Its tree balances the partitions' clock pins against
its own registers with the insertion delay of the partition's timing views. In flat timing of the r18 layouts the
partitions' registers are reached 2.04 to 2.21 ns after the clock port and the top's 1.99 to 2.11 ns
(``doc/floorplan_top.rst``). The tree of the r21 build has 939 buffers on ``clk`` and 13 on ``pclk``.

At both levels the constraints are read again once the tree exists, because the port delays count from the mean
clock arrival, and timing is repaired after that (``post_cts.tcl``). The platform's estimate takes clock wires on
Metal4 and Metal5 and signal wires on Metal2 and Metal3 (``setRC.tcl``).

Margins
-------

================================ ================== ================== =========================================
Margin                           Partition          Top                Set in
================================ ================== ================== =========================================
``HOLD_SLACK_MARGIN``            0.1 ns             0.15 ns            ``flow/*/config.mk``
``SETUP_SLACK_MARGIN``           0.05 ns            not set (0)        ``flow/*/config.mk``
hold uncertainty, SRAM clocks    0.2 ns             not set            ``flow/band_beamformer/post_cts.tcl``
antenna ratio margin             not set            30%                ``flow/hengelo_bf/post_global_route.tcl``
================================ ================== ================== =========================================

The partition's SRAM clock pins get 0.2 ns of hold uncertainty, 0.15 ns more than the clock's, in the flow only. With
0.1 ns in hand at repair, the kernel table's data inputs read -0.011 ns at sign-off's fast corner, and a flow-wide
margin of 0.2 ns took 1,975 delay cells (run r12). Sign-off then read +0.082 ns (r13, r19).

At the top, routing took about 0.04 ns of hold from the scan links. With 0.1 ns in hand the top ended at +0.056 ns
at the fast corner (run r17), and with 0.15 ns at +0.086 ns (r18, 463 delay cells after the tree) and +0.090 ns
(r21).

``make band-check`` and ``make hengelo-check`` hold these margins, the flow's transition and fanout limits,
``SLEW_MARGIN`` and the hooks' hold margins to their values (``scripts/check_flow_settings.py``), so a looser value
fails CI and a deliberate change must be made in the check's table too.

Stage margins
~~~~~~~~~~~~~

``make band-margins`` and ``make hengelo-margins`` compare the slack at global route, timed one mode and corner a
session by ``make band-timing`` and ``make hengelo-timing``, with sign-off's own slack on the 100 worst endpoints of
each mode, check and corner. The difference is global-route slack minus sign-off slack, and the bound is 0.3 ns
(``scripts/stage_margins.py``). From ``build/*/margins/summary.tsv``:

====== ======= ====== ========== ========== ======== ========== ========== ========
Mode   Check   Corner Partition  Partition  Beyond   Top        Top        Beyond
                      sign-off   largest    0.3 ns   sign-off   largest    0.3 ns
====== ======= ====== ========== ========== ======== ========== ========== ========
func   setup   slow   +0.451     +0.160     0        +0.578     +0.289     0
func   setup   fast   +2.016     -0.067     0        +2.642     -0.140     0
func   hold    slow   +0.323     +0.065     0        +0.394     +0.123     0
func   hold    fast   +0.082     +0.035     0        +0.090     +0.057     0
shift  setup   slow   +14.541    -0.138     0        +28.171    -0.360     2
shift  setup   fast   +15.350    -0.067     0        +30.378    -0.194     0
shift  hold    slow   +0.323     +0.065     0        +0.394     +0.123     0
shift  hold    fast   +0.082     +0.035     0        +0.090     +0.057     0
====== ======= ====== ========== ========== ======== ========== ========== ========

Slacks and differences are in ns, partition from run r19 and top from run r21. The partition is within 0.160 ns. The top is within 0.289 ns in func, and two
shift endpoints (``scan_out[18]`` and ``scan_out[14]``, over 29 ns of slack at sign-off) read up to 0.360 ns below
sign-off at global route. They stay open in ``signoff/pending`` (run r21).

Global route and its repair load the slow corner alone at both levels (``GRT_CORNERS`` in ``tools/flow.mk``). With
two corners loaded the router priced global routes from the gcell centres, whatever estimate it was told, and the
top read up to 0.59 ns below sign-off (63 func endpoints beyond the bound in r18). With the slow corner alone the
top's repair judged every net into or over the partitions against a crosstalk threshold at slow-corner edges and
inserted 12,446 buffers (run r12). The top's global-route stage therefore runs with the router's crosstalk cures off
(``tools/hooks/top_grt.tcl``), and its repair then inserted 453 buffers (run r21). No sign-off check looks at
crosstalk noise.

Run times
---------

The layout stages below are the last run of each stage in the shared build, dated 2026-12-23, from the end of each
log under ``build/*/logs/ihp-sg13g2/*/base``. The partition's stages ran from 09:06 to 09:08 on the rebuild of
commit 17e8aec (run r19). The top's floorplan to clock tree ran at 09:08 and 09:09 on the same commit, and its global
route to report at 10:48 and 10:49 on commit 395a323, which together make the layout of run r21. Stage 1_synth only
copies the netlist. 6_1_merge is the GDS merge in KLayout.

The partition runs with ``FLOW_THREADS`` = 6 threads pinned to cores 8 to 13 (``BAND_CPUS``), the top with
``TOP_THREADS`` = 4 pinned to cores 0 to 3 (``TOP_CPUS``, ``tools/flow_top.mk``).

.. list-table:: Partition, r19 layout
   :header-rows: 1

   * - Stage
     - Elapsed (s)
     - CPU use
     - Peak memory (MB)
   * - 1_synth
     - 0.29
     - 119%
     - 75
   * - 2_1_floorplan
     - 2.96
     - 188%
     - 219
   * - 2_2_floorplan_macro
     - 0.18
     - 101%
     - 68
   * - 2_3_floorplan_tapcell
     - 0.16
     - 105%
     - 66
   * - 2_4_floorplan_pdn
     - 0.27
     - 105%
     - 76
   * - 3_1_place_gp_skip_io
     - 0.17
     - 107%
     - 67
   * - 3_2_place_iop
     - 0.19
     - 109%
     - 68
   * - 3_3_place_gp
     - 8.59
     - 215%
     - 302
   * - 3_4_place_resized
     - 3.32
     - 176%
     - 240
   * - 3_5_place_dp
     - 3.74
     - 214%
     - 232
   * - 4_1_cts
     - 15.48
     - 292%
     - 491
   * - 5_1_grt
     - 4.29
     - 277%
     - 313
   * - 5_2_route
     - 5.31
     - 345%
     - 423
   * - 5_3_fillcell
     - 0.51
     - 121%
     - 148
   * - 6_1_fill
     - 0.34
     - 127%
     - 162
   * - 6_1_merge
     - 10.73
     - 97%
     - 507
   * - 6_report
     - 4.32
     - 252%
     - 385
   * - total
     - 60.85
     -
     -

.. list-table:: Top, r21 layout
   :header-rows: 1

   * - Stage
     - Elapsed (s)
     - CPU use
     - Peak memory (MB)
   * - 1_synth
     - 0.29
     - 150%
     - 89
   * - 2_1_floorplan
     - 3.23
     - 218%
     - 288
   * - 2_2_floorplan_macro
     - 0.16
     - 136%
     - 76
   * - 2_3_floorplan_tapcell
     - 0.14
     - 139%
     - 76
   * - 2_4_floorplan_pdn
     - 0.59
     - 136%
     - 108
   * - 3_1_place_gp_skip_io
     - 0.14
     - 150%
     - 86
   * - 3_2_place_iop
     - 0.22
     - 131%
     - 86
   * - 3_3_place_gp
     - 5.68
     - 188%
     - 318
   * - 3_4_place_resized
     - 3.83
     - 279%
     - 382
   * - 3_5_place_dp
     - 9.03
     - 316%
     - 495
   * - 4_1_cts
     - 14.69
     - 298%
     - 598
   * - 5_1_grt
     - 12.20
     - 228%
     - 461
   * - 5_2_route
     - 12.50
     - 321%
     - 693
   * - 5_3_fillcell
     - 0.50
     - 177%
     - 200
   * - 6_1_fill
     - 0.37
     - 151%
     - 226
   * - 6_1_merge
     - 18.44
     - 98%
     - 651
   * - 6_report
     - 7.13
     - 277%
     - 550
   * - total
     - 89.14
     -
     -

Synthesis logs no elapsed time. By the dates of its input record and netlist it took about 11 s for the partition
and 12 s for the top in the same build, with ``NUM_THREADS`` = 6 (the partition's pinned to ``BAND_CPUS``, the
top's not pinned). ``make handoff`` built both levels with their views in 5 minutes (run r19).

Sign-off ran with ten checks side by side (``-j 10``), so the seconds that its report gives each check overlap and
do not add up.

=================================== ================================= ========================================
Run                                 Longest check                     Source
=================================== ================================= ========================================
top, r21                            drc, 1,340 s (22 minutes)         ``build/signoff/hengelo_bf/report.json``,
                                                                      ``runs/r21_top_signoff_excerpt.txt``
partition, r16 (layout as r19)      drc, 644 s (11 minutes)           ``runs/r16_band_signoff_excerpt.txt``
extra DRC rules on the top, r22     drc, 10,092 s (168 minutes),      ``build/signoff/top_drc_extra/report.json``
                                    one core
stricter antenna check, r23         11 minutes partition, 34 minutes  ``runs/r23_strict_antenna.rst``
                                    top, one core
=================================== ================================= ========================================

The top's sign-off folder was written from 10:53 to 11:15, which agrees with its longest check. Its slowest checks
after drc are lvs (1,240 s), mutants (1,168 s), rtl (1,146 s) and ir (997 s).

Changes at release 1.1
----------------------

Release 1.1 changes the flow in five places. Everything else above holds for it.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Setting
     - Change
     - Record
   * - partition clock tree buffers
     - ``sg13g2_buf_4`` and ``sg13g2_buf_8`` only in the partition's ``CTS_ARGS``. With ``sg13g2_buf_16`` in the list
       the builder sized 17 to 55 of them into the tree from layout to layout, and the tree drew 4.0 to 5.3 mW on the
       workload. Without it the tree drew 3.65 mW, with the same 200 ps skew bound and more setup slack. The top's
       tree is unchanged.
     - run r42
   * - partition outline
     - The die area goal's lower bound (1.0 mm2) is a floor under the outline that ``floorplan.py`` derives at 62%
       utilization. The release 1.1 netlist needs 0.99 mm2 at 62%, so its core is at 61.3%.
     - ``flow/band_beamformer/floorplan.py``
   * - port hold budgets at the top
     - Every port's ``-min`` delay is -0.2 ns, so that hold repair leaves the chip 0.2 ns of skew tolerance at every
       port. It costs about 130 delay cells.
     - run r39
   * - core reset branches at the top
     - Before global route, ``reset_branches.tcl`` moves every load other than a partition's ``rst_n`` off the core
       reset nets into the partitions, onto a buffer of its own at the driver, so that no load acting without a clock
       shares a net that runs over a partition.
     - run r41
   * - views of the top
     - ``rst_n`` and ``presetn`` carry no arc in the top's Liberty views, since neither has a timing relation to a
       clock at its pin.
     - run r38

``make handoff`` built both levels of release 1.1 with their views in 3 minutes 55 seconds on 15 cores, and in 4
minutes 5 seconds on five in a clean clone, where ``make signoff`` took 55 minutes (run r47). The layout
stages took, in seconds, for the partition and the top: placement 7.7 and 15.6, clock tree 9.6 and 11.9, global route
3.3 and 6.9, detailed route 4.3 and 9.4, the GDS merge 9.2 and 14.0, the final report 2.8 and 5.5 (logs under
``build/*/logs/ihp-sg13g2/*/base``).

Changes at release 1.2
----------------------

Release 1.2 keeps the RTL, the outlines and the pins of release 1.1. Its flow changes close the stage margins at their
causes: global route now prices the 100 worst sign-off endpoints of every mode, check and corner within 0.3 ns at
both levels. The plan was reviewed before it was committed (Hengelo-BF design review, R24 to R30), and runs r51 to r57
took it through seven trial layouts (``runs/r51_r57_stage_margins.rst``).

Weak drivers on long nets
~~~~~~~~~~~~~~~~~~~~~~~~~

On release 1.1 the partition's worst path ended at ``u_config.cfg_rdata[0]``, where an ``sg13g2_nor2b_1`` drove
a 400 um net with 1.35 ns of transition. Global route and the router took the same Metal5 trunk, without a detour,
but the extraction found 32.2 fF of coupling to a sibling select net on the next track for 350 um, which the layer's
average value cannot foresee. The 1x driver turned that 30% of capacitance into 0.31 ns. At the top the same came
from the pixel outputs, whose repeater chains run 2,000 um side by side on Metal5 (30 to 60% more capacitance
extracted than estimated on every net of the chain).

We keep the estimate as it is and make the stages insensitive to it:

* The layout flow holds every stage to 0.5 ns of transition at the slow corner (``set_max_transition`` in the
  constraints, outside sign-off), and repair aims 20% under it (``SLEW_MARGIN``). The kit's tables are characterized
  from 0.019 to 2.5 ns with points at 0.33, 0.64 and 1.26 ns. A stage repaired to 0.4 ns whose net then extracts half
  as heavy again (the worst error seen, 70 fF priced and 105 fF signed off) ends at about 0.59 ns, still inside the
  densely characterized range, and its delay grows by about 0.1 ns against 0.31 ns at 1.35 ns.
* Sign-off and the timing views keep the library's limits, so the interface handed to chip integration does not
  change. On each corner's SPEF at slow no input pin reaches 0.4 ns in the partition of run r56 (worst 0.373 ns) or
  at the top of the trial r57 (worst 0.388 ns), against 2,435 top pins over 0.5 ns on release 1.1. The top of r59 was
  not measured so.
* The constraints state the kit's fanout limit of 8 (``set_max_fanout``), because the tree builder reads it only
  from there. Without it the builder hung 11 leaf buffers on the ``pclk`` port once the transition limit had changed
  the placement (R24).
* The pixel outputs' repeater chains, hold delay cells included, and the partitions' scan outputs up to their first
  non-repeater get double spacing on Metal2 to Metal5 (``double_spacing`` in ``flow/hengelo_bf/pre_global_route.tcl``):
  67 and 63 nets.

``scripts/weak_drivers.py`` counts the nets over 300 um of routing that a 1x cell drives:

============ =============== ===============
Level        Release 1.1     Release 1.2
============ =============== ===============
partition    365 (1,070 um)  2 (318 um)
top          464 (1,549 um)  2 (350 um)
============ =============== ===============

The longest such net is given in brackets.

Pin strip
~~~~~~~~~

The partition's pins are 0.72 um deep at its die edge. Before global route the partition now gets routing blockages
on Metal2 to Metal5 over a strip that deep along every edge, with a window of the pin's width plus 0.21 um each side
on the pin's own layer, so that each pin's wire leaves straight inwards (``flow/band_beamformer/pre_global_route.tcl``).
The hand-off runs ``scripts/pin_strip_check.py``, which fails on any routed shape on Metal2 to Metal5 inside the strip
other than a pin's own wire over the pin (208 such shapes on release 1.1, none on release 1.2). The abstract then
obstructs Metal2 to Metal5 from 0.72 um inside every edge and leaves TopMetal1 open between the supply straps as
before, so the top's global router can reach each partition pin from outside. Global route reached the partitions'
clock pins by detours of 460 to 700 um on release 1.1 (run r40). On the trial layout of r55 it reached all four
directly. On the release top of r59 it reaches ``u_band0`` and ``u_band2`` directly, but still takes 21 and 24 guides
for the 7.9 um from the leaf buffer to ``u_band1`` and ``u_band3``, which the router then wires in 9 um: with the
held outline the upper row's pins lie in gcells that the obstruction covers almost whole, so the global router's
capacity there stays near zero. A strip as deep as a gcell (7.2 um) would cure that at the cost of the partition's
edge tracks, and was not tried.

Output budgets
~~~~~~~~~~~~~~

Sign-off times an output budget's reference register on the data path's own side: setup against its late clock
arrival and hold against its early one, without reconvergence credit (``signoff/pending``,
``signoff_output_reference``). The router's timer captured early with credit, which put 0.18 to 0.29 ns between the
two on every clk scan output. In the layout flow's sessions the top's constraints now count each output's ``-max``
budget from the clock edge plus the reference register's late arrival at the slowest corner loaded, so that the flow
and sign-off time the same relation. In a session with both corners loaded the fast corner gets the slow arrival,
which reads fast-corner setup at the outputs about 1.1 ns optimistic in those sessions (R29), where sign-off leaves
over 2 ns. Flat timing keeps the early capture with credit at every output.

Hold margins in the flow
~~~~~~~~~~~~~~~~~~~~~~~~

Repair at global route loads the slow corner alone and speeds up nets, which took 0.1 ns or more of fast-corner hold
from short paths at the partitions' edges (R30). Hold repair after the tree therefore keeps, in the flow only:

* 0.1 ns more at the partitions' clock pins (``set_clock_uncertainty -hold 0.15``);
* 0.1 ns more at the clk scan outputs, which the partitions' scan outputs reach through the top's wires only;
* 0.13 ns more at the pixel outputs, so that flat timing with coupling removed keeps 0.2 ns of hold tolerance there
  (0.05 ns at release 1.2; on the filled top of run r65 it left ``pix_data[6]`` 0.023 ns short, since flat timing takes
  the ports' reference register from every level's clock arrivals, later than the top's own; with 0.13 ns every pixel
  output keeps 0.299 ns, run r67).

The constraints' -0.2 ns port budgets are unchanged.

Routed timing by corner
~~~~~~~~~~~~~~~~~~~~~~~

``make band-timing`` and ``make hengelo-timing`` now time the routed stage on each corner's hand-off SPEF, scaled as
sign-off scales its extraction (1.12 at slow, 0.88 at fast), and depend on the abstract step that writes it. The stage
margins split each difference into the estimate's part (global route against that timing) and the timers' part. The
flow has no repair after routing, so no repair step reads an extraction.

Stage margins
~~~~~~~~~~~~~

Largest difference of global-route slack from sign-off slack on the 100 worst endpoints, in ns, and the number
beyond 0.3 ns:

====== ======= ====== =================== =================== =================== ===================
Mode   Check   Corner Partition 1.1 (r43) Partition 1.2 (r56) Top 1.1 (r44)       Top 1.2 (r59)
====== ======= ====== =================== =================== =================== ===================
func   setup   slow   +0.713, 4           +0.058, 0           -0.125, 0           -0.121, 0
func   setup   fast   -0.071, 0           -0.069, 0           -0.107, 0           +0.034, 0
func   hold    slow   -0.033, 0           -0.047, 0           +0.125, 0           -0.071, 0
func   hold    fast   +0.015, 0           +0.015, 0           -0.064, 0           +0.042, 0
shift  setup   slow   +0.713, 1           -0.163, 0           -0.447, 3           -0.217, 0
shift  setup   fast   -0.071, 0           -0.069, 0           -0.172, 0           +0.062, 0
shift  hold    slow   -0.033, 0           -0.047, 0           +0.125, 0           -0.071, 0
shift  hold    fast   +0.015, 0           +0.015, 0           -0.064, 0           +0.042, 0
====== ======= ====== =================== =================== =================== ===================

These are the baseline for later blocks on this kit, with the bound and the endpoints compared unchanged.

Not recorded
------------

* The sign-off times of run r19 itself. ``build/signoff/band_beamformer`` now holds a later partial run (16:04 to
  16:17, no report), and the record of r19 gives none, so the partition's figure above is r16's on the identical
  layout.
* Elapsed times of synthesis, the timing views and the stage timing. Only file dates give synthesis.
* Why the partition's layer adjustments are 0.65, 0.5, 0.15 and 0.15, and why the fill list leaves out the decap
  cells.
* A buffer distance or a non-default rule for the clock at either level. Neither is set, and no run compared one.
* The effect of the flow's via resistances, a tenth of the LEF's, on the estimates. No correlation covers vias.

Changes at release 1.3
----------------------

Release 1.3 keeps the RTL, the outlines, the pins and the die-area goals of release 1.2 and adds fill at both levels,
so that the merged top passes the kit's density rules and the block is handed off filled. The chip cannot fill inside
the block, because the abstract obstructs Metal1 to Metal5 over each partition, so the block fills every layer that
its own layouts own. The plan was reviewed before it was built (Hengelo-BF design review, R31 to R36). Figures come
from the first filled layouts (run r64) and the release layouts (run r65).

Fill stage
~~~~~~~~~~

Fill is the flow's stage ``6_1_fill``, between the filler cells after detailed routing and the final report and GDS.
The router's density fill places the shapes in the database, the final DEF carries them in its ``FILLS`` section,
and the GDS merge streams them to each layer's fill datatype (22) through the platform's layer map, so the database,
sign-off's trace of wires and fill, and the GDS hold the same shapes. The stage fills the core area and leaves the
ring between core and die empty (1.92 um and 3.78 um at the top, 4.80 um and 3.78 um in the partition), which gives
the chip a clean edge to start its own fill from. On the release 1.2 routed partition the stage takes under two
seconds and leaves every wire byte for byte as it was (the final DEF without its ``FILLS`` section is identical).

Rules
~~~~~

The rules are written at run time by ``flow/platform/fill_rules.py`` into each level's build folder. It reads the
kit's values in place and stops if a setting breaks one of them:

========= =============================== ========= ============== ===========================================
Layer     Shapes (um, largest first)      Spacing   To other metal Kit rule and where it is read
========= =============================== ========= ============== ===========================================
Metal1    5 x 2, 2 x 1, 1 x 1             0.6       0.6            shape size ``MFil_size_x``/``_y``, widest
                                                                   ``MFil_a2`` and clearance ``MFil_c`` (0.42)
                                                                   from the rule table; narrowest 1.0 and
                                                                   spacing 0.42 (M*Fil.a1, b) from the extra
                                                                   deck
Metal2    5 x 2, 2 x 1, 1 x 1             0.42      0.42           as Metal1
Metal3    5 x 2, 2 x 1, 1 x 1             0.42      0.42           as Metal1
Metal4    5 x 2, 2 x 1, 1 x 1             0.6       1.0            as Metal1
Metal5    5 x 2, 2 x 1, 1 x 1             0.6       1.0            as Metal1
TopMetal1 10 x 5, 5 x 5 (top only)        3.05      3.05           TM1Fil.a, size, b and c (5, 5 x 10, 3, 3)
TopMetal2 10 x 5, 5 x 5 (top only)        3.05      3.05           TM2Fil rules as TopMetal1
========= =============================== ========= ============== ===========================================

The rule table's ``MFil_a1`` (2.0) and ``MFil_b`` (0.6) are read by no deck, while the extra deck and its
documentation hold 1.0 and 0.42 um, which the flow takes, because the partition's Metal2 reaches 35% only with 1 um
shapes at the kit's minimum spacing. Top-metal fill keeps 3.05 um, as the kit's own filler does, since shapes at
exactly 3.0 um gave it random spacing errors. The flow platform's own ``fill.json`` (2 by 5 um shapes, 1.0 um from
every wire) left every metal layer of the partition short of 35% and is not used. Metal2 and Metal3 carry the
partition's local routing and need the kit's minimum clearance. Metal4 and Metal5 carry the long nets, have density
to spare, and keep 1.0 um. Metal1 holds the cells' own shapes and is not routed.

The flow's fill stage follows the rules file's date, not its content. Written anew on every make, the file made each
later make fill again and stream the GDS again with new time stamps, so that a sign-off that had judged one GDS found
another (runs r65 and r67). The file is now written beside and moved in only when its content changes; two makes in a
row leave both GDS byte-identical.

Keep-outs and checks
~~~~~~~~~~~~~~~~~~~~

The router's fill keeps its clearance from wires and from macro obstructions, but not from blockages, so each
keep-out is a shape of a temporary supply net (``flow/platform/pre_fill.tcl``), removed again after the fill:

* Every net with a spacing rule keeps fill 1.0 um away: the clock nets above the leaves and into the partitions,
  the pixel output chains and the partitions' scan outputs at the top, the clock nets above the leaves in the
  partition. These nets are spaced for noise and for their estimate, and fill at 0.42 um adds about 0.04 fF/um a
  side (28% of a Metal4 wire's value), which would undo the rule. Leaf clock nets take the layer's clearance, since a
  1.0 um band along all of them would cost the partition's Metal2 up to 2.3 points of density (R31).
* At the top, each partition's outline on Metal1 to Metal5, pin strip included. The router's fill sees the
  abstract's obstruction but not the strip, and without the keep-out it put 3,091 Metal2 and 3,003 Metal3 shapes
  into the strips (R35).
* The partition fills nothing on TopMetal1 or TopMetal2, which the top owns and fills over the partitions, around
  the partition's 37 TopMetal1 supply straps, all of which are pins in its abstract.

``flow/platform/post_fill.tcl`` fails the stage if any fill lies inside a partition's outline on Metal1 to Metal5, on
a partition's top metals or in its pin strip (the die's edge plus 0.42 um), or within 1.0 um of a net with a
spacing rule. Run without the keep-outs on the release 1.2 partition, the check failed on 287 shapes near spaced nets,
and, filled to the die's edge, on shapes in the pin strip on every layer from Metal1 to Metal5 (run r64).

Activ and GatPoly
~~~~~~~~~~~~~~~~~

Activ is short only at the top (34.08% against 35% on release 1.2), and GatPoly passes at both levels. Every row site
of the top holds a cell or a filler cell, so Activ fill shapes would lie over cells, which the kit's fill rules and
sign-off's decks forbid, and the kit's technology LEF, which the database is held to, has no Activ layer. The top
therefore places ``sg13g2_decap_4`` cells (48.7% Activ against 36.7% for ``sg13g2_fill_8``) in every gap of four or
more sites after global-route repair and before detailed routing (``flow/hengelo_bf/pre_detail_route.tcl``), where
the router works around their Metal1, and leaves the rest of each gap free for antenna diodes after routing. The
release top holds 104,607 of them, and antenna repair after routing still placed its diodes (0 violations left).
The partition keeps its filler cells (Activ 35.84%).

Extraction and timing with fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's extraction leaves fill out. Its log shows the kit's OpenRCX rules run on the database that holds the
fill, and the same extraction of the filled release partition gives a byte-identical SPEF with every fill shape
removed, so the fill is neither grounded nor floating there (run r64). The router's own extraction, which gives the
flow's final SPEF and the hand-off SPEF and views, counts fill as grounded. We measure fill's effect with the fill
made a shape of a grounded net, the worst case for a wire's capacitance. On the first filled partition that raises the
total extracted capacitance by 12.8% (158.85 to 179.12 pF), and per layer:

========= =================== =================== ================== ==================
Layer     Partition, no fill  Partition, filled   Top, no fill       Top, filled
========= =================== =================== ================== ==================
Metal2    1.274e-04           1.413e-04 (+10.9%)  1.319e-04          1.426e-04 (+8.1%)
Metal3    1.481e-04           1.678e-04 (+13.3%)  1.505e-04          1.704e-04 (+13.2%)
Metal4    1.264e-04           1.507e-04 (+19.2%)  1.414e-04          1.620e-04 (+14.5%)
Metal5    1.311e-04           1.402e-04 (+7.0%)   1.442e-04          1.576e-04 (+9.3%)
TopMetal1 \-                  \-                  1.336e-04          1.407e-04 (+5.4%)
========= =================== =================== ================== ==================

Values are nominal, in pF per um, from ``make band-correlation`` and ``make hengelo-correlation`` on the first
filled layouts (run r64) with ``--fill left-out`` and the default ``--fill grounded``. Every layer moves by more than
1%, so ``flow/platform/layer_rc.csv`` now holds the filled values, with the unfilled ones beside them, and the
release layouts were made with them. The correlation against the filled extraction is in the README's targets.

Clock spacing at the top
~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder already gives the top's clock nets above the leaves and the clock nets into the partitions its rule
``CTS_NDR_0`` (spacing 0.56 um on Metal2 and Metal4, 0.44 um on Metal3 and Metal5, 3.28 um on TopMetal1), and the
router kept it: on release 1.2 ``u_band3/beam_data[4]`` runs beside ``clknet_2_0__f_clk`` on Metal4 for 430 um at a
gap of 0.63 um and for 300 um at 1.05 um. The glitch of 0.281 V therefore came from a spaced clock. The top now gives
those nets (197 on the release top) 1.0 um on Metal2 to Metal5 and twice the minimum on TopMetal1, which takes five
tracks a wire against three (R36), and fill keeps 1.0 um from them.

Clock pins of the upper row
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global route still reaches the clock pins of ``u_band1`` and ``u_band3`` by detours
(``runs/trace_clock_pins.txt``). Its gcells are 7.2 um from the die's origin and cannot be moved from the top. The
upper row's pins lie wholly inside a gcell that the abstract's obstruction covers by half, which leaves no room for a
spaced clock wire, while the lower row's pins cross a gcell edge into a free gcell. The rows stand 103.4 gcells apart,
so no origin serves both. Taking the spacing rule off the two short leaf nets cured it at global route on release
1.2, but release 1.3 gives the clock nets into the partitions the wider spacing, and on the release top those leaf
nets are 33 um long. The detour stands: the router wires the pins directly, and global route prices about 30 ps more
clock latency there than the routed top has.

Changes at release 1.4
----------------------

Release 1.4 makes the partition guard its element buffer against a stream that breaks the sample rate rule
(design review R18), as a functional ECO on the routed and filled release 1.3 layouts. Release 1.3's RTL, flow
scripts and settings stay as they are, so make still rebuilds the 1.3 databases exactly. The RTL, model and bench
change is ``eco/release_1_4.patch``, which make applies to a copy of the sources under the build folder.

Guard
~~~~~

The element buffer has four slots. A slot is *used* from the edge that completes its range bin until the lanes have
issued its last read, which is element 0 of the last group, one cycle after the sequencer's ``bin_end``. The element
queue counts used slots (0 to 4) itself: up on a kept range bin's completion, down on the sequencer's
``slot_release``, a register of ``bin_end``. The writer's slot is the oldest used slot exactly when all four are
used, so:

- At the first element of a range bin (``element_valid`` with ``element_index`` 0), before it is written, the bin
  is kept if fewer than four slots are used and dropped otherwise.
- A dropped range bin writes no element, does not complete, does not advance the write slot and is not queued. Its
  later elements are dropped too, up to the next first element, which decides again.
- Once a first element is kept, its slot stays free, because only the writer adds used slots. Every write of a kept
  range bin therefore goes to a slot with no read left, and no lane reads a replaced sample.
- A dropped range bin that carries the ping's first mark passes the mark on to the next range bin that completes,
  so that the compounder never joins two pings. A ping whose last range bin is dropped ends like a ping stopped by
  clearing RUN: rows 0 to m-2 of its m kept range bins and no row R-1 replay.
- A drop sets ``DROPPED``, bit 1 of the partition word at 0x808 (``OVERFLOW`` stays bit 0), sticky and cleared by
  writing 1. A drop in the same cycle as the clear keeps the bit set. The top is unchanged and has no new port.

The guard's inputs are the sample stream, which the top presents to the four partitions in the same cycle, and the
lanes' progress, which follows from the same stream and RUN. Each partition takes the bus's accesses only in cycles
the datapath leaves free. The four partitions therefore drop the same range bins in the same cycle, and the
compounder's rows stay aligned. For a stream that keeps the rule, fewer than four slots are used at every first
element (least margin 2,059 cycles, run r56), so the guard never fires and every pixel is that of release 1.3.

After a drop, the pixels of a ping are those of the same ping with the dropped range bins left out of its stream:
each row is compounded from the kept range bins next to it, and the ping gives one row fewer for each drop. Software
that reads DROPPED as 1 discards the image since its last clear, clears the bit and keeps the rate rule.

Registers
~~~~~~~~~

========================= ========== ===============================================================
Unit                      New flops  Registers whose next state changes
========================= ========== ===============================================================
``element_queue``         5          ``write_slot`` (2), ``bin_done``, ``slot_ping_first`` (4),
                                     ``slot_ping_last`` (4), and the element buffer's write enable
``lane_sequencer``        1          none
``band_config``           1          ``cfg_rdata[1]``
========================= ========== ===============================================================

The new flops are ``used`` (3 bits), ``dropping`` and ``carried_first`` in the element queue, ``slot_release`` in
the sequencer and ``dropped`` in the configuration. All seven are on the free clock and the core reset, like their
neighbours.

Layout ECO
~~~~~~~~~~

The ECO touches the partition only. Its stage (``eco/band_beamformer_eco.tcl``, ``make eco-band-route``) reads
the routed and filled 1.3 database and:

1. synthesizes the patched RTL with the release's synthesis script and settings;
2. gives that netlist the layout's scan chains (``eco/scan_netlist.py``): every flop of the layout keeps its place
   in its chain, and each new flop is stitched in right behind a flop of its own unit (``write_slot[1]`` for the
   queue's, ``read_enable`` for the sequencer's, ``overflow`` for ``dropped``), so every scan port keeps its driver;
3. removes all metal fill and has the database take on that netlist. The router's netlist update pairs registers,
   macros and ports by name, proves the nets that still carry the same signal equal, and builds only the logic that
   differs, from nets that exist. Gates that then drive nothing are swept;
4. moves any input of a new cell that puts a clock leaf, or a leaf of the buffered reset or scan enable, over the
   fanout limit of 8 to the nearest leaf with room that carries the same signal;
5. removes the fillers, locks every start cell, legalizes the new cells, puts the fillers back wherever no new cell
   stands and fills the gaps;
6. routes the nets whose pins changed, incrementally, with antenna repair and detailed routing;
7. hands the routed database to the release's fill stage with its checks, final report and GDS merge (flow variant
   ``eco``), and writes the abstract and timing views as the release does.

The structure of the new synthesis differs from the 1.3 synthesis in every unit, while its function differs only in
the guard's cones (design review R37), so the netlist step compares by function.

All fill is removed and laid again, because the 1.3 fill stage and its checks then run unchanged on the whole layout.
Away from the new wires the fill comes out as before. The 1.3 layouts have no spare cells, so every ECO cell is a
new placement in the free sites that the fillers held. Spare cells (a few flops, NAND, NOR and mux cells spread over
the core) would have turned this into a change of metal only, with no new placement.

The top's database does not change. The ECO partition keeps its outline, pins, pin order, power grid and clock tree
(new sinks aside), and every scan port keeps its driver, so its timing views move only with the new fill's
coupling. The top is therefore signed off with the ECO partition's GDS, abstract and views, with its own [frozen]
table against its 1.3 database. If the new views were to call for a change at the top, the top would get an ECO
stage of its own.

Counts and goals
~~~~~~~~~~~~~~~~

Counted from the table above: 7 new flops, about 45 gates in the changed cones and about 15 old gates swept,
about 70 nets wired again. The ECO's sign-off goals were set before the first run, from that count with room for
buffers and the router's neighbours: ``cells_added`` at most 120, ``cells_moved`` 0, ``nets_rerouted`` at most
300. A rebuild of whole cones from register outputs would have added about 121 cells (design review R38). The
netlist update reuses the 1.3 gates that still serve and added 34 cells (7 flops and 27 gates), removed none,
moved none and routed 92 nets again.

Sign-off
~~~~~~~~

Each level has its own ECO configuration, ``signoff/band_beamformer_eco.toml`` and ``signoff/hengelo_bf_eco.toml``,
that includes the locked limits unchanged and adds a [frozen] table against the 1.3 database (ports, pins, pin
order, outline, placement and clock tree, with new flops and swept gates excepted by name and reason) and the goals
above. ``files.synth`` is the patched RTL's synthesis, which equivalence compares with the ECO netlist; the
project's own equivalence step does the same, and the 1.3 netlists are still proved equal to the 1.3 RTL. The lock
stays on the base bench: the locked bench runs unchanged on the ECO RTL and on the ECO's final netlists, and the
ECO's bench is the patched copy with the guard's tests.

As built, three points differ from the plan above:

- Sign-off's bench may hold twelve runs and may not look inside the design, so the ECO's own bench is the locked
  bench, unchanged, on the ECO RTL and netlists, and the guard's tests, which watch the partitions' ports to know
  which range bins must be dropped, form a bench of their own (``tb/hengelo_bf_guard_tb.sv``). They run as two extra
  benches of the partition's ECO configuration, in its coverage and mutants, and ``make eco-guard-tests-base`` and
  ``make eco-guard-mutants`` run them on the release 1.3 RTL and on 12 hand-made mutants of the guard. The top's
  mutants read a flattened design with no partition to watch, so the top's ECO configuration leaves them out.
- Sign-off refuses a [frozen] start that is the final layout itself, and the top's final DEF is release 1.3's byte
  for byte. The top's start is therefore its 1.3 routed layout before fill, and the fill stage's shapes count as
  one net routed again (goal at most 1, where the plan had 0).
- The netlist update hangs the new flops on clock, reset and scan-enable nets without regard to fanout. The stage
  moves each such pin to the nearest leaf with room that carries the same signal. The clock pins of four new flops
  went to leaves 64 to 114 um away, which lengthens their clock wires and moves the partition's minimum clock pulse
  width and the setup and hold at ``scan_en`` in its views (doc/integration.rst, Release 1.4).

Changes at release 1.5
----------------------

Release 1.5 mends two RTL faults (design review R41 and R42) and builds both levels again from RTL with the flow of
release 1.3. The one flow change holds the partition's core at its integrated size (2,929 sites by 185 rows), since
the new netlist derived 2,915 by 186, which would have moved the block's outline and pins (partition floorplan,
Outline). The guard of release 1.4 is now part of the RTL, model and benches, so the new run holds it too. The ECO's
stage, patch and configurations (``eco/``, ``tools/eco.mk``, ``signoff/*_eco*.toml``, ``designs/*_eco.json``) stay
in the tree outside the build and CI, and run at commit f43d2fb.

Two rules for the next block follow from the faults:

- A configuration value that a pipeline reads at more than one stage for one item travels with the item from the
  first stage that reads it. The detector now registers DET_SHIFT with the power it rounded.
- A reset from another domain reaches a domain's registers only through flops of that domain. The APB slave takes
  ``rst_n`` through two pclk flops without reset, and their output alone clears its core-alive flag.

``make reset-crossings`` lists, from the RTL, every register that takes as data a value which another reset clears
asynchronously to its clock, and fails on any such group without a written reason. Sign-off's crossing check does
not judge reset-domain crossings, so this check stands beside it. The core's resets are asserted on ``clk`` edges,
so no clk register is in the list. With the core reset asserted at once, the check finds 42 groups, mostly in the
compounder, the bridge, the distributor and the clock-gate enables.
