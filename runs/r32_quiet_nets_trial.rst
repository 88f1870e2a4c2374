r32: stronger drivers and wide spacing for the partitions' reset and scan enable, tried and not kept
===================================================================================================

The crosstalk report of the top (run r28, ``make crosstalk-report``) bounds the glitch on the two nets that carry
``rst_n`` into the partitions at 0.543 and 0.509 V, against our rule of 0.24 V for nets that act without a clock. We
tried the cure that the report suggested in a layout of the top in a scratch build, from the same partition views:

- the drivers of every net into a partition's ``rst_n`` or ``scan_en`` pin made ``sg13g2_buf_16`` or
  ``sg13g2_inv_16`` after placement and kept out of the later repairs (5 drivers);
- those five nets given a non-default rule of three times the layers' spacing before global route.

The layout routed with no overflow and no router DRC violation. The report on it gave:

============================== ============================ =============================
Net                            r21 (share, glitch, hold)    trial (share, glitch, hold)
============================== ============================ =============================
``rst_n`` of u_band0, u_band1  0.452, 0.543 V, 730 ohm      0.504, 0.605 V, 141 ohm
``rst_n`` of u_band2, u_band3  0.424, 0.509 V, 728 ohm      0.492, 0.590 V, 116 ohm
``scan_en`` nets, worst        0.19 V                       0.099 V
============================== ============================ =============================

The stronger drivers cut the holding resistance by five, and the wide spacing removed the largest neighbours, but the
coupling share of the reset nets rose, because it is spread over hundreds of short crossings and neighbours of 15 fF
or less along 1 to 2 mm of wire, and the report's bound is the charge-sharing bound in which every neighbour switches
at once. Neither cure moves that bound. We kept the r21 layout, so the flow is unchanged, and the two reset nets stay
listed in ``signoff/pending`` (``top_reset_glitch``). A lower share would need shielding, which the flow cannot draw,
or a filter at the partition's reset input, which is an RTL change. Not run on the trial: sign-off and the
project's other checks.
