r08: top level signed off
=========================

Commit 68274bc, the top's layout of 22:29 on the partition signed off in r07.
The whole run gave SIGNOFF PASS with 30 checks passed and 4 not applicable
(frozen, rebuilt, faults; record wrote its figures). The report's lines are in
``r08_top_signoff_excerpt.txt``.

================== ================= ================
Figure             r06               r08
================== ================= ================
setup slack        +0.555 ns         +0.555 ns
hold slack         +0.090 ns         +0.090 ns
drc                6,144 markers     pass
lvs                error             pass
levels             fail              pass
power (workload)   21.7 mW           275.1 mW
================== ================= ================

With the partition's own run passing on the same GDS, sign-off takes the
partition as a black box in the top's DRC and LVS, as it takes the kit's
SRAMs. The 6,144 off-grid Metal1 pin markers of r06 all lay inside the kit's
SRAMs within the partitions (the kit's own GDS of the 64x64 and 1P 256x32
macros has 571 and 385 off-grid Metal1 pin shapes), so they no longer count and
the pending row written for them was removed. Power now counts each
partition with its own run's figure (63.3 mW each).

Not run in this sign-off: the kit's extra DRC rules at the top (run inside the
partition by its own sign-off) and density.
