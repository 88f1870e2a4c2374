r06: first whole sign-off of the top level
==========================================

Commit 9ef3f19 with the layout of 22:29. The first attempt compared a layout
of the previous RTL with the new synthesis (2,946 registers' next states
differed in ``equiv``), because the flow was told that its netlist was old and
did not run again. The make include now removes the stages that a newer
netlist, partition view or hook feeds.

The second attempt gave SIGNOFF FAIL with 27 checks passed, among them bench,
gatesim, equiv, rtl, crossings, mutants (29 of 30 and 19 of 20), coverage,
slack (setup +0.555 ns, hold +0.090 ns), clocks, power (21.7 mW for the top's
own logic) and ir. What failed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1857 s
           fail rule/metal1_pin_Offgrid: 6144 of '3.1 metal1_pin_Offgrid ...'
   ERROR lvs          11 of 12 items passed, 549 s
           error inside/band_beamformer: nothing shows that this macro is clean
   FAIL  levels       band_beamformer: no run of its own has judged this GDS
   ERROR record       runs/signoff.csv has no row for hengelo_bf

drc. Every marker lies inside one of the twelve kit SRAMs of the partitions.
The kit's own GDS of RM_IHPSG13_1P_64x64_c2_bm_bist and
RM_IHPSG13_1P_256x32_c2_bm_bist holds 571 and 385 off-grid Metal1 pin shapes.
Sign-off takes a kit macro as a black box where it is placed (the line
buffers at the top, all three SRAMs in the partition's own run), but not inside
a hardened block's GDS. This was first listed as a tool item. Run r08 showed the cause: once the
partition passed its own run, sign-off took it as a black box too, and the
markers no longer counted.

lvs and levels. Both need a passing whole run of the partition on the same
GDS. The top pointed at the partition's hand-off copy of it, and now points at
the file that the partition's run judges.

The kit's extra DRC rules were left out at the top (``decks.extra_rules =
false``), as a release run leaves them out above 10,000 cells. The DRC took
31 minutes without them.
