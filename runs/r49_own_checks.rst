Run r49: the project's own checks on the release 1.1 layouts
============================================================

The checks of ``make signoff`` that are the project's own ran on the layouts of runs r43 (partition) and r44 (top),
on commit 285837b, with the same build folder. Every one passed but the stage margins of both levels.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Check
     - Result
     - Verdict
   * - ``make equiv-band``, ``make equiv-top``
     - both final netlists proved equal to their RTL
     - pass
   * - ``make scan-check-band``, ``make scan-check-top``
     - 4 and 20 chains shift (``SCAN SHIFT PASS: 20 chains, 3900 cycles`` at the top)
     - pass
   * - ``make four-state``
     - 4,087 clk and 1,363 pclk edges with every control output known, the planted X caught
     - pass
   * - ``make band-check``, ``make hengelo-check``
     - partition core 2.01:1 at 61.3% (within 2 points of 62%), top strip 62.0%; the middle channel's foot carries 110
       nets in 178 tracks (62%), reported and not judged
     - pass
   * - ``make band-correlation``, ``make hengelo-correlation``
     - R within 0.14%, C within 1.56% (partition, Metal2 to Metal5); R within 0.04%, C within 2.42% (top, Metal2 to
       TopMetal1)
     - pass
   * - ``make flat-timing``
     - func setup +0.407 ns (slow); hold -0.010 ns (fast) at ``pix_data[2]`` against its -0.2 ns budget, the only
       endpoint below it; across the partition edge +2.369 and +0.160 ns; the core reset into every partition met
       with coupling doubled and removed; no register clear reaches an enabled SRAM input
     - pass (the script judges the reset paths and reports the rest)
   * - ``make band-margins``
     - 5 endpoints beyond 0.3 ns: ``u_config.cfg_rdata[0]`` (+0.713 ns) and ``det_shift[1:3]`` in func setup at the slow
       corner, and ``cfg_rdata[0]`` in shift; the other 95 within 0.071 ns
     - fail (pending ``band_stage_margins``)
   * - ``make hengelo-margins``
     - func within 0.125 ns; 3 shift setup endpoints beyond 0.3 ns, worst ``scan_out[0]`` at -0.447 ns
     - fail (pending ``top_stage_margins``)
   * - ``make check-views-timing``
     - every port group with an arc within 0.042 ns of flat timing; ``rst_n``, ``presetn`` and ``paddr[1:0]`` without
       arcs, each with its reason (``runs/r49_view_timing.txt``)
     - pass
   * - ``make port-hold``
     - no port with less than 0.2 ns of hold tolerance at the fast corner, least 0.251 ns at ``pix_data[2]``
       (``runs/r49_port_hold.txt``)
     - pass
   * - ``make crosstalk-report``
     - 14 of 334 nets into the partitions above the 0.24 V glitch rule by load class (``runs/r49_top_crosstalk.txt``)
     - reported, not judged (pending ``top_partition_net_glitch``)

The flat hold at ``pix_data[2]`` reads 0.061 ns less than ``make port-hold`` on the same layout, which times the top
with the partition's views and the hand-off SPEF, and sign-off, whose own extraction gives the top +0.090 ns of hold
overall. With every coupling removed, flat timing finds 22 pixel outputs below the -0.2 ns budget, worst -0.105 ns.

Not run on these layouts: the stricter antenna check, the kit's extra DRC rules at the top, the timing triage and the
clock report.
