r11: top level signed off on the frozen RTL
===========================================

Commit 6058b35: RTL of the freeze, the top flow with setup repair at
placement (a81f6c9) and the top's own wire values (6058b35), on the partition
views of the layout that r10 signed off. The whole run gave SIGNOFF PASS with
30 checks passed and 4 not applicable (frozen, rebuilt, faults, record);
``--record`` wrote its 20 figures. levels read the partition's PASS. The
report's lines are in ``r11_top_signoff_excerpt.txt``.

===================================== ============== ==============
Figure                                r08            r11
===================================== ============== ==============
synthesized cells (top's own)         35,254         35,134
cells over all levels                              202,267
setup slack, func, slow               +0.555 ns      +0.538 ns
hold slack, func, fast                +0.090 ns      +0.077 ns
setup slack, shift, slow              (pass)         +28.521 ns
placed setup slack, slow              (not run)      +0.327 ns
router and kit DRC                    0              0
global-route overflow                 4 tracks       4 tracks
IR drop                               (pass)         0.08% (1.0 mV)
power on the workload                 275.1 mW       270.8 mW
coverage, lines and branches          (pass)         99.6%, 98.1%
mutants, all and control              29/30, 19/20   29/30, 18/20
throughput, latency (goals)           6,144, 106     6,144, 106
===================================== ============== ==============

Placed timing at the top first read -2.02 ns (TNS -201.5 ns). The compounder's
slot enables each drive hundreds of registers, and placement buffered them for
load alone. A setup repair after detailed placement brought it to +0.326 ns.

The project's own checks on the same layout: floorplan and chain check pass
(63.1% of the strip), scan shift through 20 chains, equivalence with the RTL,
RC correlation within 2.6%, flat timing in both modes at both corners (setup
+0.431 ns, hold +0.070 ns, reset assertion clean), and stage margins within
0.207 ns. With the layer values alone in the estimate, 20 of the 100 worst
setup endpoints at the slow corner were beyond 0.3 ns (up to 0.556 ns, all
global-route slack below sign-off, on compounder paths); the stage timing now
takes the extraction rules. The flow's own repair still estimates from the
layer values.

Mutant survivors in the top's draw, none of which a test at the top's ports
can show:

- 're && enable' stuck at 1 in sram_2p_256x32: the macro reads only while
  B_REN (the sequencer's busy flag) is also high, so the one extra read falls
  on the edge between the SRAM enable falling and the reset clearing busy, and
  the word is reloaded before it is used.
- 'port_index != 63' stuck at 1 in band_input: the top marks element 0 of
  every range bin with smp_first and sends exactly 64 elements, so a partition
  never sees a sample past element 63 without smp_first. The partition bench
  catches it.
- 'band == 3' inverted in sample_distributor: the marks taken on band 2 equal
  those band 3 would give, and differ only in cycles without smp_valid, which
  the partitions ignore.

Each was applied by hand, and the top bench passed on each.
