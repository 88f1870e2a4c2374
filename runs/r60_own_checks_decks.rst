r60: own checks and the kit's decks on the release 1.2 layouts
==============================================================

The project's own checks and the kit's extra decks ran on the release 1.2 layouts of runs r56 (partition) and r59
(top), from the build of commit e8287ad (layouts of commit ade27f5).

Own checks
----------

=================================== ====== ===============================================================================
Check                               Result Figures
=================================== ====== ===============================================================================
``make scan-check-band``, ``-top``  pass   4 and 20 chains shift
``make four-state``                 pass   every control output known after reset
``make equiv-band``, ``-top``       pass   both final netlists equal their RTL
``make floorplan-band``, ``-top``   pass   partition utilization 62.5% (61.3% at release 1.1), top strip 63.7%
``make band-correlation``           pass   within 1.6% on Metal2 to Metal5
``make hengelo-correlation``        pass   within 2.57% on Metal2 to TopMetal1 (Metal4)
``make flat-timing``                pass   setup +0.583 ns (slow); hold +0.018 ns (fast), +0.012 ns with coupling removed
                                           at ``pix_data[9]``, against the -0.2 ns budgets; across the partition edge
                                           +2.798 ns setup and +0.127 ns hold with coupling removed
``make port-hold``                  pass   least tolerance 0.296 ns (``smp_valid``)
``make check-views-timing``         pass   views within 0.063 ns of flat timing on every group with an arc
``make rate-rule-netlist``          pass   0 beam mismatches on the partition's final netlist, 7 s
``make band-margins``               pass   within 0.163 ns, 0 of 100 beyond 0.3 ns in every mode, check and corner
                                           (global-route timing of the identical trial layout against r56)
``make hengelo-margins``            pass   within 0.217 ns, 0 of 100 beyond 0.3 ns in every mode, check and corner
``make crosstalk-report``           miss   360 nets, 1 over the 0.24 V glitch rule (``u_band3/beam_data[4]``, 0.281 V)
                                           beside the top's clock net ``clknet_2_0__f_clk``; core resets 0.058 V or less
=================================== ====== ===============================================================================

The crosstalk figure moved from the trial layout of r55 (no net over the rule, worst 0.135 V) to r59 with the held
outline and the new Metal4 value: the partitions' outputs other than the scan outputs keep their port buffers (764 ohm
holding on ``beam_data[4]``) and no spacing from the top's clock nets. ``top_partition_net_glitch`` stays in
``signoff/pending`` with this figure.

Decks
-----

Each ran once in its own output folder: ``make decks-band`` and ``make decks-top`` (sign-off's ``drc`` with the kit's
extra rules and density, ``build/signoff/decks_band`` and ``decks_top``), and ``make antenna-band`` and ``make
antenna-top`` (the stricter antenna deck, ``build/antenna/band`` and ``top``).

====================== ============================================================================================
Run                    Result
====================== ============================================================================================
``make decks-band``    862 rules of the main, extra and density decks; every rule passes but the 7 global density
                       rules (``runs/r60_decks_band_excerpt.txt``), 56 minutes on two cores
``make decks-top``     862 rules; every rule passes but the global density rules of Activ, Metal1 to Metal5 and
                       TopMetal1 and the fill coverage rules M2Fil.h to M5Fil.h (35 windows of 800 x 800 um each,
                       ``runs/r60_decks_top_excerpt.txt``), 132 minutes on two cores
``make antenna-band``  0 gates marked, 0 over 1.1 times the limit, 10 minutes
``make antenna-top``   0 gates marked, 0 over 1.1 times the limit, 31 minutes
====================== ============================================================================================

Density fails at both levels because neither layout carries metal fill: the flow places filler cells only, so every
metal layer is short of the kit's 35% (25% on the top metals), and at the top Activ too, since its channels and
margins hold no cells. From the partition's density log::

    Activ      Density % = 35.84%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 28.95%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 13.66%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 17.31%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 13.77%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 10.49%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % =  5.75%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The top's (``build/signoff/decks_top/drc/density.log``) has Activ at 34.08%, under its 35%, Metal1 to Metal5 at 27.54,
12.19, 15.38, 12.01 and 9.26%, TopMetal1 at 13.47%, and only TopMetal2 (39.88%, the supply straps) and poly (22.22%)
pass.

The cure is metal fill in each level's GDS, and Activ fill at the top (the flow's density fill step, or the kit's filler
script), after which drc and lvs have to be signed off again. It was not made in this release, and
``top_extra_drc_rules`` stays open with these figures.
