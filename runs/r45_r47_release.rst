Runs r45 to r47: release 1.1 sign-off and a clean-clone rebuild
===============================================================

Release runs
------------

``signoff run --release`` ran on the layouts of runs r43 and r44 (commit 77cdff1, design as 285837b), the partition
first, each with ten checks side by side.

======================= =================================== =============================================
Run                     Verdict                             Mutants by the design's own bench alone
======================= =================================== =============================================
r45, ``band_beamformer`` SIGNOFF PASS, 30 checks            28 of 30, control 17 of 20
r46, ``hengelo_bf``      SIGNOFF PASS, 31 checks            28 of 30, control 18 of 20
======================= =================================== =============================================

Every figure equals that of r43 and r44. Excerpts: ``runs/r45_band_release_excerpt.txt``,
``runs/r46_top_release_excerpt.txt``.

Clean clone (r47)
-----------------

A clone of commit 77cdff1 in a new folder, with an empty build folder under ``/var/cache``, ran ``make handoff`` and
then ``make signoff``.

``make handoff`` took 4 minutes 5 seconds, and the final DEFs of both levels are byte-identical to those of runs r43
and r44. ``make signoff`` took 55 minutes: SIGNOFF PASS at both levels (30 and 31 checks, the record check now
comparing with ``runs/signoff.csv``), with every figure equal to r43 and r44 (partition 31.65 mW, setup +0.415 ns,
hold +0.095 ns; block 144.13 mW, top setup +0.395 ns, hold +0.090 ns, die 6,011,160 um2). The project's own checks
that followed passed (scan shift of 4 and 20 chains, the four-state check, equivalence of both levels, both floorplan
checks, flat timing, RC correlation of both levels) until the partition's stage margins, which fail on the 5 listed
endpoints, so ``make signoff`` exits non-zero there. ``make hengelo-margins`` run by hand in the clone fails on the 3
listed shift endpoints, as in run r49.

Not run in the clone: CI (``make ci``), the release runs, and the checks outside ``make signoff``.
