Runs r61 to r63: release 1.2 sign-off and a clean-clone rebuild
===============================================================

Release runs
------------

``signoff run --release`` ran on the layouts of runs r56 and r59 (commit e8287ad), the partition first, each alone on
the machine with ten and twelve checks side by side.

======================= =================================== =============================================
Run                     Verdict                             Mutants by the design's own bench alone
======================= =================================== =============================================
r61, ``band_beamformer`` SIGNOFF PASS, 30 checks            28 of 30, control 17 of 20
r62, ``hengelo_bf``      SIGNOFF PASS, 31 checks            28 of 30, control 18 of 20
======================= =================================== =============================================

Every figure equals that of r56 and r59, and the record check passes against ``runs/signoff.csv``. Excerpts:
``runs/r61_band_release_excerpt.txt``, ``runs/r62_top_release_excerpt.txt``.

Clean clone (r63)
-----------------

A clone of commit e8287ad in a new folder, with an empty build folder under ``/var/cache``, ran ``make handoff`` and
then ``make signoff``.

``make handoff`` took 5 minutes 34 seconds on two cores, and the final DEFs of both levels are byte-identical to those
of runs r56 and r59. ``make signoff`` took 64 minutes on five cores, while CI ran on
eight others, and ended without error: SIGNOFF PASS at both levels (30 and 31 checks, the record check passing
against ``runs/signoff.csv``), with every figure equal to r56 and r59 (partition 31.855 mW, setup +0.563 ns, hold
+0.085 ns; block 145.00 mW, top setup +0.783 ns, hold +0.092 ns, die 6,011,160 um2). Every own check that
``make signoff`` runs passed: scan shift of 4 and 20 chains, the four-state check, equivalence of both levels, both
floorplan checks, flat timing, RC correlation of both levels, the rate-rule bench on the partition's netlist, and the
stage margins of both levels (``runs/r63_clean_clone_excerpt.txt``).

Not run in the clone: the release runs and the checks outside ``make signoff`` (crosstalk report, port hold, view
timing, decks, stricter antenna check), which ran in the project's build on the identical layouts (run r60).
