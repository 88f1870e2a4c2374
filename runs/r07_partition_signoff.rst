r07: partition signed off
=========================

Commit 0c58cf8 (RTL of commit 9ef3f19, the partition-level bench and its
sign-off configuration), layout of 21:57. The whole run gave SIGNOFF PASS with
28 checks passed and 5 not applicable (frozen, rebuilt, levels, goals, faults;
record wrote its figures). The report's lines are in
``r07_band_signoff_excerpt.txt``.

================== ================= ================
Figure             r04               r07
================== ================= ================
setup slack        +0.365 ns         +0.365 ns
hold slack         +0.067 ns         +0.067 ns
gatesim            18 of 20          20 of 20
mutants, all       25 of 30          pass
DRC, LVS           pass              pass
power (workload)   63.3 mW           63.3 mW
================== ================= ================

The layout did not change between the two runs. gatesim passes since the top's
weight-map gates open in reset, and the mutation check passes with the
partition-level bench (``tb/band_beamformer_tb.sv``) beside the top bench.
The figures are recorded in ``runs/signoff.csv``.
