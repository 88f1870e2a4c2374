Top-level floorplan
===================

The top level ``hengelo_bf`` holds the four ``band_beamformer`` partitions in a 2 by 2 array above a strip for
the top's own logic, which runs along the whole south edge. ``u_band0`` and ``u_band2`` form the lower row (west,
east) and ``u_band1`` and ``u_band3`` the upper row, all in R0. The outline is not typed in anywhere: the floorplan
script (``flow/hengelo_bf/floorplan.py``) reads the partition's size and pins from its abstract, the line buffer's
size from the kit, and the top's cells from the synthesized netlist, and derives every size below from them. The
figures in this note come from the abstract of the partition at LANES = 3 (1,434.24 by 718.20 um) and the
synthesis of the top at the RTL freeze, with the partitions as black boxes.

Outline
-------

We size the strip from the top's own area, then stack the partition rows, channels and margins on it.

- The synthesized top has 35,342 cells in 564,745 square microns. Swapping its registers for their scan twins
  adds 85,712, and the clock tree, repair and antenna diodes add another 7.5%, which we measured on the first
  routed top. That gives 699,241 square microns of cells.
- The four line buffers take 197,954 square microns.
- At 62% that is 1,446,000 square microns of placement area. Over a core 3,034.08 um wide the strip is 480.06 um
  tall (rounded up to whole rows).
- The core is two partitions, one middle channel and two side margins wide: 2 x 1,434.24 + 39.84 + 2 x 62.88 =
  3,034.08 um.
- It is one strip, two channels, two partitions and the north margin tall: 480.06 + 2 x 37.80 + 2 x 718.20 +
  22.68 = 2,014.74 um.
- The core is inset by one site width times four (1.92 um) and one row (3.78 um) from the die, so that the die's
  grid, the rows and the routing tracks coincide. The die is 3,037.92 by 2,022.30 um (6.144 mm2), which is 1.50:1.
- The same derivation on release 1.1's partition (1,415.52 by 706.86 um) gives a die of 3,000.48 by 2,003.40 um
  (6.011 mm2, 1.50:1, run r44).

Top utilization counts the top's cells and the line buffers over the strip alone, since the margins and channels
hold only repeaters and the partitions have their own. After routing (run r21), 709,167 square microns of cells and the
line buffers fill 62.3% of the strip.

.. list-table:: Placement
   :header-rows: 1

   * - Instance
     - Lower-left corner (um)
     - Orientation
   * - ``u_band0``
     - 64.80, 521.64
     - R0
   * - ``u_band2``
     - 1,538.88, 521.64
     - R0
   * - ``u_band1``
     - 64.80, 1,277.64
     - R0
   * - ``u_band3``
     - 1,538.88, 1,277.64
     - R0
   * - line buffer 0
     - 2,119.68, 3.78
     - MX
   * - line buffer 1
     - 2,119.68, 362.88
     - R0
   * - line buffer 2
     - 2,556.48, 3.78
     - MX
   * - line buffer 3
     - 2,556.48, 362.88
     - R0

The scripts find the partitions and line buffers by their masters, so a renamed hierarchy only changes which
instance takes which place.

Strip
-----

The sample distributor sits at the west end of the strip, next to the sample pins, and the APB slave, bridge and
register file in the middle, over the APB and scan pins. The placer puts them there from their connections, with
no fences. The compounder and the four line buffers take the east end.

The margins and channels are hard placement blockages through global placement and legalization, which keeps
every logic cell in the strip. After legalization the four long passages (both side margins, the middle channel
and the row channel) become soft, so that the repairs at the clock tree and at global route can put repeaters on
the long nets there. The strip channel and the north margin stay hard.

The line buffers form a grid of two columns and two rows whose east edge lines up with ``u_band2``, so that the east
margin carries on down to the pixel pins. Each macro has all its pins on one long edge, so the lower row is mirrored
(MX) and the upper row is not. Both rows then face their pins into a gap of 240.32 um between them, where the
compounder's read registers sit at the pins. The rows touch the strip's south and north edges to leave that gap as
tall as the strip allows. The two columns are 20.16 um apart. Placement keeps a 10.08 um halo around each line
buffer, and rows are cut 1.92 um from every macro so that antenna diodes can sit right at the partition pins.

Passages
--------

Every passage is counted in upright Metal2 and Metal4 tracks at the 0.48 um pitch (horizontal Metal3 and Metal5
at 0.42 um for the row channel). The plan allows at most half of them. Nets are counted from the partition's pins
by edge: 37 sample pins on the west edge, 20 beam pins on the east edge and 44 configuration, clock, reset and scan
pins on the south edge. Each passage carries its through-nets over most of its length, and more in the stretch
beside the lower row's pins, where the lower row's own nets join.

.. list-table:: Track counts
   :header-rows: 1

   * - Passage
     - Width (um)
     - Tracks
     - Through-nets
     - Share
     - Beside the pins
     - Share
   * - West margin
     - 62.88
     - 262
     - 81
     - 31%
     - 118
     - 45%
   * - Middle channel
     - 39.84
     - 166
     - 57
     - 34%
     - 114
     - 69%
   * - East margin
     - 62.88
     - 262
     - 64
     - 24%
     - 84
     - 32%
   * - Row channel
     - 37.80
     - 178
     - 44
     - 25%
     - 88
     - 49%
   * - North margin
     - 22.68
     - 106
     - 0
     - 0%
     - 0
     - 0%

The side margins are sized from these counts: 118 nets at half of the tracks need 56.64 um, which we round up to
57.60 um and widen by 5.04 um for the pins' edge, 62.88 um on the site grid. The north margin carries no net and
keeps the 20.16 um that the grid needs, 22.68 um on the row grid. The channels are the plan's 40 um, rounded down
to the site and row grids.

The plan counts more nets than the routed top carries at every cut except halfway up the middle channel, where
both give 57. We keep its model for this layout all the same, because its count beside the west margin's pins sets
the side margins and with them the die, the core and the partitions' places. A new model would move the die.

``scripts/passage_usage.py`` (run by ``make hengelo-check``) counts the nets that the routed top carries across
cuts through each passage: halfway up the lower row, beside the lower row's pins (174.5 um above its south edge,
the middle of the pin span) and at the lower row's foot (20 um above its south edge). The plan gives its through-net
count halfway up and its pin count at the other two. The routed track counts include TopMetal1 in the upright
passages (3.28 um pitch), which the plan leaves out, so the middle channel has 178 tracks there against the plan's
166. The partition's TopMetal1 straps are its only shapes on that layer, so the top also routes upright nets over
the lower row on TopMetal1, which the plan does not count. The row channel's peak was found with cuts every 10 um
along it.

.. list-table:: Nets across each passage, plan and routed top of run r21
   :header-rows: 1

   * - Passage
     - Cut
     - Plan
     - Routed
   * - West margin
     - halfway up the lower row
     - 81 (31%)
     - 31 (11%)
   * - West margin
     - beside the lower row's pins
     - 118 (45%)
     - 46 (16%)
   * - West margin
     - at the lower row's foot
     - 118 (45%)
     - 63 (22%)
   * - Middle channel
     - halfway up the lower row
     - 57 (34%)
     - 57 (32%)
   * - Middle channel
     - beside the lower row's pins
     - 114 (69%)
     - 74 (42%)
   * - Middle channel
     - at the lower row's foot
     - 114 (69%)
     - 108 (61%)
   * - East margin
     - halfway up the lower row
     - 64 (24%)
     - 21 (8%)
   * - East margin
     - beside the lower row's pins
     - 84 (32%)
     - 21 (8%)
   * - East margin
     - at the lower row's foot
     - 84 (32%)
     - 38 (14%)
   * - Row channel
     - under ``u_band1``'s and ``u_band3``'s south pins
     - 44 (25%)
     - 9 (5%) and 6 (3%)
   * - Row channel
     - peak, at x = 1,280 um
     - 88 (49%)
     - 19 (11%)
   * - Over ``u_band0`` on TopMetal1
     - halfway up
     - not planned
     - 45 (10%)
   * - Over ``u_band2`` on TopMetal1
     - halfway up
     - not planned
     - 42 (10%)

The plan overcounts for these reasons:

- It counts pins, not nets. Broadcast nets (the configuration address and write data, ``rst_n``, ``run``,
  ``scan_en`` and the sample controls) count once for each partition they reach.
- It counts the beam pins that are left unconnected.
- It sends the upper row's south-pin nets round the margins. The router takes all 44 of ``u_band1``'s straight up
  over ``u_band0`` on TopMetal1 (38 of ``u_band3``'s over ``u_band2``), together with some sample nets.
- It leaves a few south-pin nets out of the middle channel (two configuration nets, ``clk`` and three scan nets),
  which makes it undercount there.

At the middle channel's foot these account for the whole difference. From the plan's 114 we take 5 shared sample
controls counted twice, 4 unconnected beam pins and 3 of ``u_band3``'s sample nets that cross the partitions on
TopMetal1, and add the 6 south-pin nets that the plan leaves out, which gives the routed 108.

The cut beside the pins lies where about half of the lower row's nets have already turned into their pins. At the
foot of ``u_band0`` the middle channel carries 108 nets, 61% of its 178 tracks, which is above the plan's bound of
a half. Global route's overflow check and the router's DRC judge whether that cut routes, and both are clean in run
r21 (no overflow, no violation). ``passage_usage.py`` therefore prints that cut as reported, not judged. It judges
every other cut, the side margins' feet included, against the bound of a half and fails if one is over it. The
floorplan script prints the plan but gives no verdict on its bound.

Global route ends with no overflow. The last overflow, in an earlier run at LANES = 3, was three clock leaf nets on
TopMetal1 gcell edges where the layer's adjustment of 0.3 left two tracks and the edges had free tracks. TopMetal1
reaches no cell pin, so it now keeps all its tracks in global route.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``smp_valid``, ``smp_data``
     - west
     - centred on the strip, 2.52 um apart
   * - ``pix_valid``, ``pix_data``
     - east
     - centred on the gap between the line-buffer rows, 2.52 um apart
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - west of the middle, 4.8 um apart
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - south
     - at the middle
   * - APB
     - south
     - east of the middle, 4.8 um apart

Side pins are on Metal3 and south pins on Metal2. The pin script stops if any port is left without a place.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - Metal1
     - rails along the rows
     - 0.44
     - 3.78
   * - TopMetal1
     - upright straps over the strip, margins and channels
     - 2.2
     - 37.8
   * - TopMetal2
     - horizontal straps over the whole block, the block's supply pins
     - 4.0
     - 20.0

The partitions bring their supplies out as upright TopMetal1 straps, and the top's TopMetal2 straps join them with
vias wherever they cross. The top's own TopMetal1 straps stop at the partitions. The line buffers' supplies are
upright Metal4 stripes, parallel to TopMetal1, so the TopMetal2 straps drop stacked vias down to them. VDD! covers
38.8 um of the macro's height, VDDARRAY! 73.3 um and VSS! the whole 118.78 um, so at a 20 um pitch each line
buffer gets at least one VDD strap on VDD!, three on VDDARRAY! and five VSS straps. Every supply shape was connected
in the first routed top.

The static drop at the top is limited to 1%. With the typical corner's power of the top's own cells (174 mW,
default activity) fed over the TopMetal2 pins, the drop was 0.27% on VSS and 0.26% on VDD. This is an estimate: it
leaves out the current that the partitions draw through the top grid, which sign-off adds from the partitions' own
runs.

Clock tree and scan
-------------------

The clock tree is built after placement with clusters of at most eight sinks, the kit's fanout limit. The tree
builder balances the partitions' clock pins against the top's registers with the insertion delay from the
partition's timing views (1.36 ns at the slow corner). In flat timing of run r18's layouts at the slow corner, the
partitions' registers are reached 2.04 to 2.21 ns after the clock port, the top's registers 1.99 to 2.11 ns and the
line buffers 1.37 to 1.40 ns (``make flat-timing``). The constraints are read again once the tree exists, since the port delays count from the mean clock
arrival, and timing is repaired after that.

The top has four scan chains of its own: chains 0 to 2 in ``clk`` and chain 3 in ``pclk``, so no chain mixes clocks.
After the floorplan every register except the stages of the five synchronizers is swapped for its scan twin.
After global placement each clock's registers are cut by x into its chains and stitched in a serpentine over rows
40 um tall. Chains 4 to 19 are the partitions' own, which the RTL connects to ``scan_in`` and ``scan_out`` directly.

.. list-table:: Routed top at the RTL freeze
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
   * - 0
     - ``clk``
     - 1,938
   * - 1
     - ``clk``
     - 1,938
   * - 2
     - ``clk``
     - 1,936
   * - 3
     - ``pclk``
     - 82

Open points
-----------

- The partition's abstract must obstruct TopMetal1 only where its straps are. With the whole outline obstructed on
  TopMetal1 the upper row's nets all crowd into the middle channel, and the first global route overflowed by 4,222
  tracks.
- The passage plan counts pins rather than nets and overstates every cut but one. Its count sets the side margins,
  so its model stays as long as the die must not move. The middle channel's foot uses 61% of its tracks in the
  routed top and is judged by global route and the router, not against the bound of a half.
- The supply drop figure of the power grid section leaves out the partitions' current; sign-off's figure includes it.
