r51 to r57: stage margins at their causes
=========================================

Release 1.1 missed the stage margins at both levels: the partition on 5 of its 100 worst endpoints by up to 0.713 ns
(run r43), the top on 3 shift endpoints by up to 0.447 ns (run r44). Runs r51 to r55 and r57 are six trial layouts of both
levels (r56 is the partition's sign-off), each timed by sign-off (``--only timing``) and compared by ``make band-margins`` and ``make hengelo-margins``,
which now split each difference into the estimate's part and the timers' part on each corner's scaled SPEF.

Causes
------

Partition, ``u_config.cfg_rdata[0]`` (r43). The path's ``sg13g2_nor2b_1`` ``_24017_`` drives net ``_00583_`` from
x = 800 um to four loads at x = 1,151 to 1,195 um. The global-route guides and the routed wire agree: a 353 um Metal5
trunk, no detour, pin access within a few microns, only the last 45 um on Metal3 instead of Metal5. The SPEF gives the
net 82.6 fF of wire, 63.6 fF of it coupling and 32.2 fF of that to ``_00578_``, the sibling select net of the same
decode (``_24012_``), which runs to the same loads on the next Metal5 track::

    _00583_  ground 0.0190 pF  coupling 0.0636 pF
      coupling to _00578_ 0.0322, _00593_ 0.0062, _01749_ 0.0050, net3194 0.0041, ...
    sign-off:  4  105.1637  1.3532  1.1726  5.3672 ^ _24017_/Y (sg13g2_nor2b_1)

The layer's average capacitance cannot foresee a neighbour that only routing decides, and the 1x cell turned the
extra 30% into 0.31 ns. 365 nets of the partition and 464 of the top over 300 um had a 1x driver.

Top, clk scan outputs (r40, r44). 0.18 to 0.29 ns of each difference lay between the timers. Timing sign-off's own
script again with one more report showed why: for ``scan_out[0]`` in shift at the slow corner sign-off captures the
output budget at its reference register ``u_sample_distributor.input_data[29]`` at 1.9856 ns for setup, built from
the same late cell delays as the launch path, and at 1.7637 ns for hold, both with no reconvergence credit. The
router's timer captures setup early with credit.

Top, ``pix_data[2]`` (r52). Once the top's worst setup slack rose to 0.659 ns, the pixel outputs entered the 100
worst endpoints, and global route read ``pix_data[2]`` 0.419 ns optimistic. Its chain of five repeaters runs 2,000 um
side by side with the other pixel bits on Metal5, and every net of the chain extracted 30 to 60% heavier than its
estimate (0.0742 against 0.1045 pF at the output buffer, 0.0593 against 0.0938 pF at the next stage).

Changes
-------

Each trial ran from a working tree whose change was committed after the review; ``runs/runs.csv`` names that commit.

=== ============================================================================================================
Run Change on top of the run before
=== ============================================================================================================
r51 0.5 ns transition limit with repair 20% under it, both levels; partition pin strip blockages and abstract;
    routed stage timing on each corner's SPEF
r52 the kit's fanout limit of 8 in the constraints (pclk port had 11 leaf buffers, R24); flow-only output budgets
    counted from the reference's late arrival; 0.05 ns more hold at the pixel ports in the flow
r53 transition limit in the layout flow only, views without the limits (R26, R27); double spacing on the pixel
    chains (the first walk stopped at the hold delay cells, 17 nets); 0.1 ns more hold at the partitions' clock pins
r54 double spacing on the whole pixel chains, delay cells included (67 nets)
r55 double spacing on the partitions' scan output nets; 0.1 ns more hold at the clk scan outputs
r57 the top's Metal4 and Metal5 estimate values from r55's extraction, which was 7.8% under the estimate on Metal4
    and 4.0% over on Metal5 (``make hengelo-correlation`` failed at 5%); partition unchanged
=== ============================================================================================================

Results
-------

Sign-off slack (``--only timing``) in ns, largest stage-margin difference in ns with the count beyond 0.3 ns, and the
crosstalk report's nets over its rule:

====== ============== ============== ============== ============== ============================
Run    Partition      Partition      Top            Top            Crosstalk (top)
       setup / hold   margins        setup / hold   margins
====== ============== ============== ============== ============== ============================
r43/44 0.415 / 0.095  +0.713, 5      0.395 / 0.090  -0.447, 3      14 over the glitch rule
r51    0.413 / 0.088  -0.146, 0      0.507 / 0.065  -0.160, 0      not run; sign-off failed on
                                                                   pclk fanout 11
r52    0.563 / 0.085  -0.163, 0      0.659 / 0.096  +0.419, 1      0 over the glitch rule, 2 on
                                                                   hold with coupling removed
r53    0.563 / 0.085  -0.163, 0      0.598 / 0.113  -0.131, 0      not run
r54    0.563 / 0.085  -0.163, 0      0.597 / 0.097  -0.179, 0      1 (``u_band0/scan_out[0]``,
                                                                   0.354 V, hold -0.023 ns)
r55    0.563 / 0.085  -0.163, 0      0.626 / 0.109  -0.153, 0      0 over the rule (worst glitch
                                                                   0.135 V)
r57    0.563 / 0.085  -0.163, 0      0.611 / 0.100  -0.180, 0      CROSSTALK_R57
====== ============== ============== ============== ============== ============================

The partition layout is the same from r52 on. Its power on the release 1.0 workload is 31.855 mW by sign-off
(``--only power`` on r54), against 31.65 mW at release 1.1. Nets over 300 um with a 1x driver fell from 365 to 2
in the partition and from 464 to 1 at the top on r57 (2 on the release layout of r59, ``scripts/weak_drivers.py``).

The partition layout of r56 is byte for byte that of the trials r52 to r57 (DEF). The first top sign-off on the r57
layout (run r58, SIGNOFF PASS, 144.99 mW) had a die 3.78 um taller than release 1.1's: the fanout limit in the
constraints grew the top's netlist by 262 cells, and the floorplan derives the strip from the cell area, so it added a
row. The floorplan now holds the die at release 1.1's outline, the strip giving way to it, and the top was laid out
and signed off again (run r59). Its first build read the top's Metal4 capacitance 6.1% under extraction, so Metal4's
estimate became the mean of four extractions (r11, r55, r57 and that build), its sign-off was stopped, and the top was
laid out once more (correlation within 2.6%). Not checked on the trials: drc, lvs, power at the top and the own checks, which ran on
the release layouts (r56, r59, r60).
