r19 and r20: sign-off repeated on a rebuild from the committed files
====================================================================

The build folder was lost with the machine, so both levels were built again from commit 17e8aec with ``make
handoff`` (5 minutes for both levels) and signed off again in full, the partition first: ``signoff run
signoff/band_beamformer.toml -j 10 --record`` (r19) and ``signoff run signoff/hengelo_bf.toml -j 10 --record``
(r20). Both gave SIGNOFF PASS, 28 and 30 checks passed, with every recorded figure equal to runs r16 and r18, so
``runs/signoff.csv`` did not change.

============================ ================== ==================
Figure                       r19 (partition)    r20 (top)
============================ ================== ==================
setup, func slow             +0.451 ns          +0.920 ns
hold, func fast              +0.082 ns          +0.086 ns
power on the workload        37.1 mW            165.8 mW
cells synthesized            26,521             35,375
============================ ================== ==================

The partition's GDS stream has a new hash after the rebuild (3de8dda6c4e4), which is why the partition was signed off
again before the top. The top's layout of r20 was replaced by that of run r21 before its extra DRC run ended, and
that run was stopped.
