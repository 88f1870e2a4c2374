r33 to r35: release 1.0
=======================

Release 1.0 is commit 7a41c33. The RTL is that of the freeze at commit 9c1dff7, and the layouts are those of runs
r19 (partition) and r21 (top), which a clean clone of the release commit rebuilds exactly.

Release sign-off, r33 and r34
-----------------------------

``signoff run --release`` ran on both levels on the layouts of runs r19 and r21, the partition first, each with its
own output folder (``build/signoff/release_band``, ``build/signoff/release_top``), one at a time on ten cores.

================================= ============================== ==============================
Figure                            r33 ``band_beamformer``        r34 ``hengelo_bf``
================================= ============================== ==============================
verdict                           SIGNOFF PASS, 30 checks        SIGNOFF PASS, 31 checks
setup slack, slow                 +0.451 ns                      +0.578 ns
hold slack, fast                  +0.082 ns                      +0.090 ns
die area (goal)                   1,030,071 um2 (1.00 to 1.04e6) 6,143,586 um2 (5.96 to 6.20e6)
mutants, own bench alone          all 28 of 30, control 17 of 20 all 28 of 30, control 18 of 20
record against runs/signoff.csv   22 figures within 2%           23 figures within 2%
run time                          about 17 minutes               about 24 minutes
================================= ============================== ==============================

The check lines are in ``runs/r33_band_release_excerpt.txt`` and ``runs/r34_top_release_excerpt.txt``. At a
release sign-off counts only the design's own bench for mutants, so survivors that an extra bench catches count
against it here. In the partition these are ``u_detector.clipped_first`` stuck at 1 and the hold of
``beam_first`` stuck at 0 (the partition's port bench checks ``beam_first`` on every beam), ``cfg_rvalid`` never
reset (the port bench's read at reset entry), and ``product_valid`` stuck at 1 (the clock-gate idle monitor). The
remaining survivors of both levels are those listed with their reasons in runs r13 and r14. Both bars are met
(26 of 30 and 14 of 20). As at every release of over 10,000 cells, the kit's extra DRC rules were left out; they
passed on the top's layout in run r22.

Nothing that sign-off judges is open. The project's own open items are the rows of ``signoff/pending``
(``top_size_against_estimate``, ``top_stage_margins``, ``top_extra_drc_rules``, ``views_reset_arcs``,
``top_reset_glitch``), each with its cause, and the README lists them.

Clean clone, r35
----------------

A clean clone of commit 7a41c33 in a folder of its own, with an empty build folder under ``/var/cache``, ran
``make handoff`` (5 minutes 8 seconds, flows pinned to five cores) and then ``make signoff`` (44 minutes: both
sign-offs one after the other on ten threads, then the project's own checks).

- The final DEFs of both levels equal those of runs r19 and r21 byte for byte.
- ``signoff run`` gave SIGNOFF PASS at both levels (partition 30 checks, top 31), with every figure equal to runs
  r24 and r25: setup +0.451 and +0.578 ns, hold +0.082 and +0.090 ns, die 1,030,071 and 6,143,586 um2, power
  37.1 and 165.8 mW, 26,521 and 35,375 synthesized standard cells.
- The own checks passed: scan shift through 4 and 20 chains, the four-state check, equivalence at both levels, the
  floorplan checks (passage middle-channel foot reported and not judged), flat timing (func setup +0.494 ns,
  hold +0.079 ns, across the partition edge +2.267 / +0.175 ns), RC correlation at both levels and the partition's
  stage margins.
- ``make signoff`` then ended with an error, at its last step: the top's stage margins still find 2 shift endpoints
  beyond 0.3 ns (``scan_out[18]`` 0.360 ns, ``scan_out[14]`` 0.311 ns), the open item of ``runs/r30_top_margin_split.rst``.
  Every func endpoint is within 0.289 ns. The step stays in as a listed miss.

Every figure in the README's table equals this run's or names its own run. Not run in r35: the stricter antenna
check, the kit's extra DRC rules and the reports that are not part of ``make signoff`` (timing triage, clock,
crosstalk and view timing, which ran on the same layouts as runs r26 to r29).
