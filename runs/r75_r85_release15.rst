Runs r75 to r85: release 1.5
============================

Release 1.5 mends two RTL faults of release 1.4 (design review R41 and R42) and builds both levels again from RTL,
with the element-buffer guard of release 1.4 folded into the RTL. Every figure below names its run.

The faults and their tests
--------------------------

The detector added its rounding constant from the live DET_SHIFT when it registered a beam's power and shifted by
the live DET_SHIFT one edge later. The new partition bench ``tb/band_live_write_tb.sv`` lands 512 DET_SHIFT writes
1 to 64 cycles into a beam burst with the lanes never idle, and the guard bench's ``det_shift_toggle`` toggles
partition 3's DET_SHIFT between 31 and 0 at the top with band 3's samples zero. On the detector before its repair
(``tests/live_write/before_repair.patch``) both fail::

    ERROR beam 75 of range bin 16 is ffff 4 cycles after 4 was written over 31, not 0000 or 008b (cycle 37667)
    ERROR ping 1 row 0 beam 29: pixel 0009, expected 000a (test det_shift_toggle, 293840.613 ns, cycle 44080)

and both pass on the repaired RTL (``make live-write-before``, which also fails when the patch changes nothing).
The ``beam_shift`` run passes on both, since BEAM_SHIFT is read at one stage. A review of every configuration value
that the datapath reads found no other value read at two stages for one beam or pixel.

The raw ``rst_n`` cleared the APB slave's core-alive synchronizer, whose output fed the next state of the response
registers that only ``presetn`` clears. The new reset-crossing check (``scripts/reset_crossings.py``, ``make
reset-crossings``) reads the RTL through Yosys and lists every register that takes as data a value that another
reset clears asynchronously to its clock. Before the repair (``tests/reset_crossings/before_repair.patch``)::

    NOT ALLOWED u_apb_slave.prdata  clock pclk  reset u_apb_reset.rst_n_sync  <- source reset rst_n
    NOT ALLOWED u_apb_slave.pready  clock pclk  reset u_apb_reset.rst_n_sync  <- source reset rst_n
    NOT ALLOWED u_apb_slave.pslverr  clock pclk  reset u_apb_reset.rst_n_sync  <- source reset rst_n
    NOT ALLOWED u_apb_slave.req  clock pclk  reset u_apb_reset.rst_n_sync  <- source reset rst_n
    reset crossings: 10 groups, 7 not allowed, 0 allowed entries unmatched, 4 synchronizer entries, ...: FAIL

With the two-flop pclk synchronizer it passes with three groups, the hold registers against ``presetn``, each
allowed with its reason, and five synchronizer first stages. The probe (``make reset-crossings-probe``) also sees
it fail on a missing file, a missing allowed list, a stale entry and an empty design. The locked top-level bench,
copied again, passes with its new reset sweep. The reset-crossing check does not time anything: zero-delay
simulation cannot show the fault, and sign-off's crossing check does not judge reset-domain crossings.

Layouts
-------

The flow of release 1.3 took the new RTL through both levels in 3 minutes on eight cores, with no router DRC. Three
things had to change before the layouts could be signed off:

* The partition's outline follows its netlist. The new netlist derived 2,915 sites by 186 rows, a die of 1,408.80
  by 710.64 um, and the top followed at 2,987.04 by 2,003.40 um. The partition sign-off of that layout passed (run
  r75, then r76 with ``--record``), but the chip integrates the block's outline and pins, so the partition's core is
  now held at 2,929 sites by 185 rows (release 1.1's die) and the derivation must fit it within a point of the
  planned utilization. The new netlist fills it to 61.5%. The top sign-off of the first layout (run r77) was stopped.
* The top's strip came out at 64.2% against 62 +/- 2 (``make hengelo-check``), with 0.56 ns of setup slack left in
  the flow. Against the release 1.3 top rebuilt from commit f43d2fb (63.8%), the repairs before routing added
  3,231 um2 more rebuffer cells and 3,458 um2 more remap cells, on paths that already met. A post-tree repair of
  hold alone moved the same area into global route's repair (64.1%). ``RECOVER_POWER = 50`` downsizes 1,459 cells
  after global route: 63.9%, sign-off setup +0.255 ns (``--only slack``).
* ``make hengelo-correlation`` then read the top's Metal5 capacitance 6.2% above the extraction with the fill
  grounded, where release 1.3 read +1.46%. The filled value is now the mean of the two extractions, and the top
  reads +2.42%. This change rewrote the platform's RC file, so the partition was streamed again with a DEF equal to
  run r78's, and its sign-off ran again (run r80). The top sign-off of the previous layout (run r79) was stopped.

Sign-off
--------

Both levels are SIGNOFF PASS with ``--record``: the partition in run r80 (29 checks) and the top in run r81 (30
checks, with the kit's density rules on the merged GDS). Excerpts: ``runs/r80_band_signoff_excerpt.txt`` and
``runs/r81_top_signoff_excerpt.txt``.

================================================ ======================== ========================
Figure                                           Release 1.4 (r71, r72)   Release 1.5 (r80, r81)
================================================ ======================== ========================
Partition setup, slow / hold, fast (ns)          +0.468 / +0.089          +0.454 / +0.092
Top setup, slow / hold, fast (ns)                +0.475 / +0.074          +0.245 / +0.088
Partition / top synthesized cells                26,054 / 35,661          25,989 / 35,744
Partition power, sign-off (mW)                   32.337                   32.386
Block power, sign-off, without fill (mW)         146.82                   147.23
Block power with the fill grounded (mW)          about 149.3 to 149.7     about 150.0
Top strip utilization                            63.8%                    63.9%
Partition mutants, all / control                 28/30, 19/20             28/30, 20/20
Top mutants, all / control                       28/30, 18/20             28/30, 18/20
Partition coverage, lines / branches             99.60%, 99.40%           99.60%, 99.40%
Top coverage, lines / branches                   99.16%, 98.80%           99.16%, 98.80%
================================================ ======================== ========================

The release 1.4 power with the fill grounded was an estimate on release 1.3's share; release 1.5's is ``make
fill-power`` on the layouts of r80 and r81 (+2.409 mW, 1.90%, on the project's own figure). The partition's
control mutant 112 survived the first record run (r76) and is caught in r80 by the new ``run_twice`` test.

Own checks on the layouts of r80 and r81
----------------------------------------

``make band-check`` and ``make hengelo-check`` (partition 62.9%, top strip 63.9%), ``make equiv-band`` and
``make equiv-top``, ``make scan-check-band`` and ``make scan-check-top``, ``make rate-rule-netlist`` (RUN again 0, 1
and 4,095 cycles after each clear), ``make four-state``, ``make reset-crossings`` and its probe, ``make
live-write-before``, ``make guard-mutants`` (12 of 12), ``make flat-timing``, ``make band-correlation`` and ``make
hengelo-correlation``, ``make port-hold`` (least tolerance 0.283 ns at ``scan_in[17]``), ``make crosstalk-report``
(0 of 360 nets break the rule), ``make check-views-timing`` (within 0.038 ns), ``make fill-timing-band``,
``make fill-timing-top``, ``make fill-power`` and ``make antenna-band`` all pass. Flat timing reads setup -0.141 ns on
11 compounder endpoints inside the top with every coupling doubled (+0.205 ns nominal), a stress view that no limit
holds. ``make decks-band`` fails only TM1.c and TM2.c, the global density of the top's layers, as at releases 1.3 and
1.4 (on the layout of r78, whose DEF r80's equals). ``scripts/weak_drivers.py`` finds no net over 300 um with a 1x
driver at either level.

Sign-off's slow-corner SPEF of the partition (r80) equals the project's extraction with every fill shape left out,
line for line but the date, so ``signoff_fill_extraction`` stands as before. Sign-off's timing reports on r81 give
no path to a scan output, so ``signoff_output_reference`` stands as before. Both were tried with sign-off 1.6d.

Not run or open
---------------

* ``make power-report``, ``make clock-report`` and ``make timing-triage`` were not run on release 1.5.
* The guard's tests and the live-write tests run at RTL only; the netlists run the locked bench (sign-off
  ``gatesim``) and the rate-rule bench.
* The reset-crossing check works on the RTL and times nothing; sign-off's ``crossings`` holds the structure of the
  new synchronizer, and sign-off times the recovery and removal of ``u_alive_sync``'s clear in ``pclk`` (run r81:
  recovery +19.134 ns at the slow corner, removal +0.178 ns at the fast corner).
* ``make decks-top`` (the kit's extra rules with density on the merged top, one core, 104 minutes) passed on the
  layout of r81: 862 rules, 0 violations (``runs/r81_decks_top_excerpt.txt``). ``make antenna-top`` (0 gates marked)
  and ``make antenna-band`` (0 gates marked, on the layout of r78) passed.

Runs
----

* r75: partition sign-off of the first layout (outline from the netlist), SIGNOFF PASS 30, not recorded.
* r76: the same with ``--record``, SIGNOFF PASS 29; control mutant 112 survived.
* r77: top sign-off of the first layout with ``--record``, stopped in ``drc`` once the outline was to be held.
* r78: partition with the held core, ``--record``, SIGNOFF PASS 29.
* r79: top with the held outline and power recovery, ``--record``, stopped once the Metal5 correlation failed.
* r80: partition again after the platform's RC file changed (DEF equal to r78's), ``--record``, SIGNOFF PASS 29.
* r81: top, ``--record``, SIGNOFF PASS 30.
* r82: CI of commit 186622e from a clean clone, 27 passed, 0 failed in 16.7 minutes on the whole machine from a clean clone of 186622e through ``.ci/run``
  with an empty HOME; its final DEFs equal those of r80 and r81.
* r83: ``signoff run --release`` on the partition of r80, SIGNOFF PASS 30 (by the locked bench alone mutants 26/30
  and 16/20, coverage 98.79% and 98.19%).
* r84: ``signoff run --release`` on the top of r81, SIGNOFF PASS 31 (mutants 28/30 and 18/20, coverage 99.16% and
  98.80%).
* r85: CI of the release commit 2144920 from a clean clone, 27 passed, 0 failed in 17.4 minutes on the whole machine, final DEFs equal
  to those of r80 and r81.

Excerpts: ``runs/r80_band_signoff_excerpt.txt``, ``runs/r81_top_signoff_excerpt.txt``,
``runs/r83_band_release_excerpt.txt``, ``runs/r84_top_release_excerpt.txt``, ``runs/r82_ci_excerpt.txt``,
``runs/r85_ci_excerpt.txt``, ``runs/r80_decks_band_excerpt.txt`` and ``runs/r81_decks_top_excerpt.txt``.
