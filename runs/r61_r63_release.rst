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
of runs r56 and r59. ``make signoff`` in the clone was running when this was written.

Not run in the clone: the release runs and the checks outside ``make signoff`` (crosstalk report, port hold, view
timing, decks, stricter antenna check), which ran in the project's build on the identical layouts (run r60).
