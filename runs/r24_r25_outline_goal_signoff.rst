r24 and r25: sign-off with the outline goal
===========================================

The locked limits of both levels now carry a goal on ``die_area_um2``: 1,000,000 to 1,040,000 um2 for
``band_beamformer`` and 5,960,000 to 6,200,000 um2 for ``hengelo_bf``. We copied them into ``signoff/`` (commit
2fe7d87) and ran the whole sign-off of each level on the signed-off layouts, the partition first, with ``--record``:
run r24 on the partition's layout of run r19 and run r25 on the top's layout of run r21. No layout was rebuilt.

============================= ========================= =========================
Figure                        r24 ``band_beamformer``   r25 ``hengelo_bf``
============================= ========================= =========================
verdict                       SIGNOFF PASS, 29 checks   SIGNOFF PASS, 30 checks
die area                      1,030,071 um2             6,143,586 um2
goal                          1,000,000 to 1,040,000    5,960,000 to 6,200,000
setup slack, slow             +0.451 ns                 +0.578 ns
hold slack, fast              +0.082 ns                 +0.090 ns
standard cells synthesized    26,521                    35,375
power on the workload         37.1 mW                   165.8 mW
============================= ========================= =========================

Every figure equals that of runs r19 and r21, and ``runs/signoff.csv`` did not change. The check lines are in
``runs/r24_band_signoff_excerpt.txt`` and ``runs/r25_top_signoff_excerpt.txt``. The outline is the hand-off's from
here on: a later layout keeps it or says why not.

The stage margins were taken again against these runs (``make band-margins``, ``make hengelo-margins``). The partition
passes, and the top has the same two shift endpoints beyond 0.3 ns as against r21 (``runs/r30_top_margin_split.rst``).
Not run here: the kit's extra DRC rules at the top, which ran once on this layout in run r22.
