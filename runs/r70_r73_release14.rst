Runs r70 to r73: the release 1.4 ECO
====================================

Release 1.4 builds the element-buffer guard (design review R18, R37 to R40) into the routed and filled release 1.3
partition as a functional ECO. The top's own layout is release 1.3's. Every figure below names its run.

ECO stage (r70)
---------------

``make eco`` synthesizes the patched RTL (26,054 cells against 26,012 at release 1.3, 7 registers more), gives it the
layout's scan chains, and has the 1.3 partition take it on. The netlist update proved 2,848 nets equal, gave up on
none, and changed 39 inputs of registers, macros and ports: 34 cells came (the 7 flops and 27 gates), none went,
and 11 pins of cells that stay changed nets. It hung four of the new flops on clock leaves that then had 9 to 11
sinks, and some new flops on reset and scan-enable leaves over the fanout limit of 8, which the first trial caught::

    Error: band_beamformer_eco.tcl, 77 eco: clock net clknet_leaf_30_clk has 11 sinks

The stage now moves each such pin to the nearest leaf with room that carries the same signal. A first version
took any buffered net of the same source and put ``u_queue.used[1]`` on ``clknet_5_5_0_clk``, a trunk net of the
tree, so only nets that drive no buffer qualify. On the release run, 11 pins moved, the clock pins to leaves 64 to
114 um from the flops' first places. The new cells were legalized with every start cell locked (largest move 40 um),
82 fillers gave way and 57 new ones filled the gaps. 72 nets were routed again, and detailed routing went from 40
violations to 0, with no antenna violation. The release's fill stage then laid 222,768 shapes (223,259 at release
1.3, 219,723 of them the same) with 0 faults. Stage, fill, final report, GDS and views took 2.6 minutes on eight
cores. Excerpts: ``runs/r71_eco_checks_excerpt.txt``.

The flow's own timing of the ECO partition equals release 1.3's within 1 ps (func setup +0.452 against +0.453 ns
at the slow corner, hold +0.091 ns at the fast corner). Its views differ from release 1.3's by less than 0.01 ns on
535 of about 540 arcs a corner. The others are the clock's minimum pulse width (+29 ps at the slow corner) and the
setup and hold required at ``scan_en`` (hold +0.30 ns at the slow corner, +0.11 ns at the fast), which both modes
hold constant. We take both to come from the longer clock wires to the new flops.

A trial sign-off of the first ECO partition (run r70, not recorded) passed every check but ``record``, and showed
that the guard's tests cannot go into the design's own bench: sign-off allows twelve runs and no reference into the
design, the bench had 23 runs and 58 references to the partitions' ports, one run (``dropped_read``, seed 2) relied
on a random overlap that Verilator's random sequence did not give, and the coverage build of that bench failed in
the assembler (over 32,768 generated functions in one ``initial`` block). The guard's tests now form a bench of
their own (``tb/hengelo_bf_guard_tb.sv`` in the patch, two extra benches of 7 and 6 runs), ``dropped_read`` aims its
reads at a drop, and the design's bench is the locked bench, unchanged.

Partition sign-off (r71)
------------------------

``signoff run signoff/band_beamformer_eco.toml --record`` (commit 2fdf7e9 with the tools of d9826ee): SIGNOFF PASS,
30 checks, ``frozen`` with 7 items (ports, pins, pin order, outline, placement and the clock tree but for the 7 new
sinks), goals ``cells_added`` 34 (at most 120), ``cells_moved`` 0 (0), ``nets_rerouted`` 92 (at most 300). The
locked bench passes on the ECO RTL (bench, 13 items), and on the patched synthesis and the ECO
netlist from three random starts and all ones (gatesim, 20 items). Excerpt: ``runs/r71_eco_band_signoff_excerpt.txt``.

======================================= ====================== ======================
Figure                                  Release 1.3 (r65)      Release 1.4 ECO (r71)
======================================= ====================== ======================
Setup, slow corner                      +0.469 ns              +0.468 ns
Hold, fast corner                       +0.089 ns              +0.089 ns
Workload power                          32.275 mW              32.337 mW
Synthesized cells                       26,012                 26,054
Coverage, lines and branches            99.58%, 99.35%         99.60%, 99.40%
Mutants, all and control                29 of 30, 20 of 20     28 of 30, 19 of 20
Static IR drop                          0.092%                 0.092%
DRC, LVS, antenna                       clean                  clean
======================================= ====================== ======================

Sign-off's draw of 50 mutants puts one in the guard (``carried_first`` stuck at 0), which ``guard_swap`` catches
and which survived the trial without the guard's benches. The 12 hand-made guard mutants of
``tests/guard/mutations.txt`` (``make eco-guard-mutants``) are all caught, 11 by ``r18_case`` and 1 by
``guard_ping_end``; given an equivalent mutant the check fails as it must.

Top sign-off (r72)
------------------

``signoff run signoff/hengelo_bf_eco.toml --record`` on the top of release 1.3, merged again with the r71 partition
(GDS sha256 a0e4088b): SIGNOFF PASS, 31 checks, the kit's density rules on the merged GDS included, ``levels`` on the
r71 partition report. Setup +0.475 ns, hold +0.074 ns, block power 146.82 mW, IR drop 0.054%, as release 1.3 but for
the partitions' power. ``frozen`` holds ports, netlist, clock tree, placement, pins, pin order and outline against
the 1.3 top before fill, since a first try with the 1.3 final DEF as start stopped with::

    error run: frozen.start is the final layout itself

and goals read ``cells_added`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 1, the fill stage's shapes, against the goal
of at most 1 that replaced the plan's 0 for that reason. A first recorded top run failed only ``mutants``: the top's
mutants read a flattened design, in which the guard bench's references to ``dut.u_band3`` do not exist, so the guard's
benches now belong to the partition's configuration alone. Top coverage 99.16% of lines and 98.80% of branches (the
guard's lines are covered at the partition), mutants 28 of 30 and 18 of 20. Excerpt:
``runs/r72_eco_top_signoff_excerpt.txt``.

Between r70 and r71 the ECO stage gained ``global_connect``, after CI's layout check of the routed ECO partition
found 73,970 supply pins of the fillers put back on no net (the fill stage had connected them before the final DEF).
The final DEF came out byte-identical, but the GDS was streamed again with a new time stamp, so the partition was
signed off again (r71) for the top's ``levels`` check.

Own checks (r71)
----------------

On the ECO layouts of r71: the ECO netlist proves equal to the patched RTL (``make eco-equiv-band``), and the 1.3
netlist still to the 1.3 RTL (``make equiv-band``); every chain shifts (616, 611, 610 and 612 flops); the four-state
run on the patched RTL knows every control output; the rate-rule bench passes on the ECO netlist at the rule's
spacing, 4,095 cycles (nothing dropped) and 1 cycle (4 range bins dropped, DROPPED 1); each of the 13 guard runs
fails on the release 1.3 RTL (``make eco-guard-tests-base``), with the first error below, and passes on the ECO:

=================== ============================================================
Run                 First error on release 1.3
=================== ============================================================
r18_case            ping 2 row 1 beam 86: pixel 0009, expected 000a
run_gap             ping 2 row 2 beam 87: pixel 0528, expected 02bc
rule_ahead          ping 1 row 5 beam 85: pixel 0003, expected 0004
guard_release       ping 1 row 0 beam 13: pixel 000a, expected 0007
guard_ping_end      ping 1 row 0 beam 86: pixel 0012, expected 0011
guard_swap          ping 1 row 0 beam 0: pixel 0008, expected 0007
guard_run_clear     ping 1 row 0 beam 0: pixel 0006, expected 0008
guard_reset         partition 0 returned DROPPED 0, expected 1
guard_alike         kept range bin 1 left with ping marks 01, expected 00
dropped_clear       partition 1 returned DROPPED 0, expected 1
dropped_read 1 to 3 partition 0, 0 and 2 returned DROPPED 0, expected 1
=================== ============================================================

Flat timing with the ECO partition (``make eco-flat-timing``) equals release 1.3's at every fast-corner summary;
pixel-output hold at the slow corner reads 0.03 to 0.05 ns less, with over 0.77 ns left.

CI (r73)
--------

At release 1.3 CI took 39.5 minutes, and its review took the top's routing check on 490,171 fill shapes for the
cause. CI's layout checks now read each ECO level before fill (``make layout-eco-band``, ``make layout-eco-top``,
``-D layout=5_route``), while the fill stage's own checks run in CI and ``make signoff`` holds the filled layouts.
That did not shorten the step: on the clean clone of 1693670 (eight cores beside the top's sign-off, 26 passed,
0 failed in 42.2 minutes) sign-off's routing check of the top before fill still took 1,488 s on four cores, and
the function lane ended 11 minutes before the layout lane. The lanes are now 6 and 9 cores of 15.

A clean clone of a115b0d through ``.ci/run`` with an empty HOME, on the whole machine: 26 passed, 0 failed in
36.8 minutes (2,209 s). The function lane took 22.4 minutes; the layout lane 36.8, of which the top's layout with its
checks 25.3 (routing check 1,358 s on nine cores). The clean clone's final DEFs equal those of r65 (partition),
r71 (ECO partition) and r67 (top) byte for byte. CI stays above its 30-minute aim, and the cause is sign-off's
routing check of the 6 mm2 top, which scales little with cores. Excerpt: ``runs/r73_ci_excerpt.txt``.

======================= ============================ ==============================
Step                    Release 1.3 CI (9 cores)     Release 1.4 CI (15 cores)
======================= ============================ ==============================
Top layout with checks  1,580 s (with fill)          1,515 s (before fill)
Whole CI                39.5 minutes, 23 steps       36.8 minutes, 26 steps
======================= ============================ ==============================

Partition release run (r74)
---------------------------

``signoff run signoff/band_beamformer_eco.toml --release`` on the r71 layouts: SIGNOFF PASS, 31 checks, ``record``
with 22 items against r71. At a release only the design's own bench counts, here the locked bench: mutants 26 of 30
and 16 of 20, coverage 98.79% of lines and 98.19% of branches. Excerpt: ``runs/r74_eco_band_release_excerpt.txt``.
The top's release run was not made.

Not run
-------

* The guard's tests on the ECO's gate-level netlists: they run at RTL (sign-off's extra benches, the simulator),
  while the netlist runs are the locked bench (gatesim) and the rate-rule bench with drops
  (``make eco-rate-rule-netlist``).
* The rate-rule bench aims no first element at the exact release cycle (the top's ``guard_release`` does).
* ``signoff run --release`` at the ECO top, the stricter antenna check and the kit's extra rules at the top, and
  ``make fill-power`` on the ECO layouts.
