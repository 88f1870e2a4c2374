Run r42: power changes of release 1.1, one layout a step
========================================================

Each change of the specification's "Workload power" plan was laid out at full size on top of the ones before it, and
sign-off's ``power``, ``slack`` and ``size`` checks ran on each layout (``signoff run signoff/band_beamformer.toml
--only power,slack,size``, typical corner for power, the release 1.0 workload and window). The rows are cumulative.
Power is sign-off's partition figure. Cells are sign-off's synthesized standard cells (``synth_cells``). Slacks are
sign-off's worst setup (slow corner) and hold. The clock tree column is the tree buffers' share of the power, from
sign-off's instance list.

.. list-table:: ``band_beamformer``
   :header-rows: 1
   :widths: 30 11 10 10 10 11 18

   * - Layout
     - Power (mW)
     - Cells
     - Setup (ns)
     - Hold (ns)
     - Tree (mW)
     - Kept
   * - release 1.0 (r19, signed off again as r24)
     - 37.096
     - 26,521
     - +0.451
     - +0.082
     - 4.91
     -
   * - P1
     - 35.491
     - 26,389
     - +0.485
     - +0.083
     - 4.55
     - yes
   * - P1, P2
     - 33.010
     - 25,596
     - +0.462
     - +0.088
     - 4.18
     - yes
   * - P1 to P3
     - 32.928
     - 25,957
     - +0.447
     - +0.080
     - 4.79
     - yes (see below)
   * - P1 to P4
     - 33.386
     - 27,234
     - +0.372
     - +0.080
     - 5.27
     - no
   * - P1 to P5, with T1 at the top
     - 32.009
     - 27,220
     - +0.386
     - +0.080
     - not kept
     - no (P4, T1)
   * - P1, P2, P5
     - 32.978
     - 25,612
     - +0.416
     - +0.085
     - 4.43
     - no (P3 left out)
   * - P1, P2, P3, P5
     - 31.851
     - 25,897
     - +0.421
     - +0.090
     - 4.03
     - yes
   * - P1, P2, P3, P5, tree of buf_4 and buf_8
     - 31.445
     - 25,897
     - +0.443
     - +0.090
     - 3.65
     - yes, release 1.1
   * - the same, with buf_4 at the leaves
     - 31.618
     - 25,897
     - +0.365
     - +0.086
     - 3.81
     - no

The tree builder sized its buffers differently from layout to layout (17 to 55 of sg13g2_buf_16 and 13 to 344 of
sg13g2_buf_8), and the tree's power moved between 4.0 and 5.3 mW with it, which is as large as some of the changes.
Each change is therefore judged by the unit it touches as well as by the total. P3 left the total at 32.93 mW
against 33.01, but the lanes' registers fell from 9.29 to 8.45 mW over the three lanes while the tree rose by
0.61 mW, so P3 was kept. P4 added 1,277 cells and 0.46 mW with the tree at its highest, and the toggle counts of
the review (design review R21) show that it removes nothing in ``band_input``, so it was dropped. P5 took the band
input's registers from 0.93 to 0.61 mW. With ``sg13g2_buf_16`` taken out of the tree's cell list, the tree came to
3.65 mW with the same skew bound, and sign-off's ``clocks`` check passed (clock-pin slew at the typical corner within
150 ps).

T1 was laid out once with the top of the P1 to P5 partition (``signoff run signoff/hengelo_bf.toml --only
power,slack,size``). The top's own power fell from 17.453 to 17.260 mW, its cells rose from 35,375 to 41,538 and its
setup slack fell from +0.578 to +0.197 ns, so T1 was dropped (design review R20 and R22).

The block figure of release 1.1 is the top's own power plus four partitions. With the top of release 1.0 (17.45 mW)
and the kept partition, 17.45 + 4 x 31.445 = 143.2 mW was expected against the 149 mW target. The signed-off figure
is that of runs r43 and r44.

Not run on these layouts: the rest of sign-off (the kept one is signed off in r43 and r44), and any top layout but
the one for T1.
