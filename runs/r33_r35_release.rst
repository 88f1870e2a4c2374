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
