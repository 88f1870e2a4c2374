Floorplan
=========

Partition
---------

The partition ``band_beamformer`` is laid out once and placed four times at
the top. Its floorplan follows the data flow of the specification: samples
enter at the west end, pass the shading table and the element buffer, run
through the lane array in the middle and leave as beams at the east end. The
floorplan script (``flow/band_beamformer/floorplan.py``) finds the three SRAMs
by their masters and the ports by their names in the synthesized netlist, and
writes the macro and pin placements for the flow.

Outline
~~~~~~~

The floorplan script derives the outline from the synthesized netlist. At
LANES = 3 synthesis gives 26,521 standard cells, 2,726 of them registers, in 359,788
square microns of cells, and the three SRAMs take 196,244. The script adds
what layout puts in:

* The scan flops (``sdfrbpq``) are 14.5 square microns larger than the plain
  ones, 39,568 square microns for 2,726 flops.
* The clock tree, port buffers, input diodes and timing repair added about
  8% of the logic area in our runs.

That comes to 627,549 square microns of cells and macros. At 62% utilization
the core is 1.012 square millimetres, and at 2:1 it is 2,968 sites by 188 rows
on the placement grid (0.48 um sites, 3.78 um rows).

========================= ============================= ===================
Item                      Size                          Note
========================= ============================= ===================
core                      1,424.64 x 710.64 um          2.00:1, 1.0124 mm2
die                       1,434.24 x 718.20 um          4.80 um beside, 3.78 um above and below the core, 1.0301 mm2
========================= ============================= ===================

The die margin holds only the pins, since the partition has no power ring.
The outline follows the netlist, so it is fixed with the RTL at its freeze.

Release 1.1 removes 4% of the partition's cell area (the power changes of the specification), so 62% would give a
0.99 mm2 die, below the die area goal of 1.00 to 1.04 mm2. The floorplan script then keeps the goal's lower bound as a
floor: the core is 1,405.92 x 699.30 um (2.01:1) at 61.3% and the die 1,415.52 x 706.86 um (1.0006 mm2, run r43).

The chip integrates the block's outline and pins, which follow from this die, so the core is now held at 2,929 sites
by 185 rows. The script still derives the core from the netlist and fails if the netlist needs more than a point over
the planned utilization in the held core. The release 1.5 netlist derives 2,915 sites by 186 rows and fills the held
core to 61.5%.

Macros
~~~~~~

Each SRAM has all its signal pins on one long edge in Metal2 and blocks
Metal1 to Metal4. Every macro lies flush with the core edges, with its pins
facing the logic. The read data of each macro goes straight into a register,
so no keep-out is placed on the pin side and these registers sit at the pin
edge. A 10 um keep-out lies along each macro side that faces the core and
carries no pins.

================= ================================= ================== ============ ==============
Instance          Macro                             Place (x, y) in um Orientation  Pins face
================= ================================= ================== ============ ==============
element buffer    RM_IHPSG13_2P_256x32_c2_bm_bist   4.80, 574.56       R0           south
shading table     RM_IHPSG13_1P_64x64_c2_bm_bist    4.80, 3.78         MX           north
kernel table      RM_IHPSG13_1P_256x32_c2_bm_bist   1,012.80, 593.46   R0           south
================= ================================= ================== ============ ==============

The shading table (784.48 um wide) runs along the south edge at the west end,
and the element buffer (702.83 um wide) along the north edge above it, so
``band_input`` sits between the two at the west end. The kernel table sits on
the north edge at the east end, so the kernel chain enters the lane array
from the east, next to ``beam_detector``.

At LANES = 6 the kernel table sat in the south-east corner. At the narrower
core of LANES = 3 that left 201 um between the two tables' keep-outs for the
44 south pins, which span 206.4 um at their pitch, so the kernel table moved to
the north-east corner. The 310 um between it and the element buffer hold
logic.

The macros' pins share no pitch with the Metal2 tracks, so no position puts
them all on tracks. The router reached all of them from the site grid.

Pins
~~~~

The pins are 4.8 um apart, on Metal3 on the west and east edges and on
Metal2 on the south edge.

=================== =================================================== ========= ========================
Interface           Ports                                               Edge      Span in um
=================== =================================================== ========= ========================
band samples        smp_valid, smp_data[31:0], smp_first,               west      y 88.14 to 260.94
                    smp_ping_first, smp_ping_last, smp_set
beams               beam_valid, beam_data[15:0], beam_first,            east      y 88.14 to 179.34
                    beam_ping_first, beam_ping_last
scan, clock, reset  scan_in[3:0], scan_en, rst_n, clk                   south     x 1,011.36 to 1,040.16
configuration       run, cfg_valid, cfg_write, cfg_addr[11:0],          south     x 1,044.96 to 1,198.56
                    cfg_wdata[7:0], cfg_ready, cfg_rvalid,
                    cfg_rdata[7:0]
scan outputs        scan_out[3:0]                                       south     x 1,203.36 to 1,217.76
=================== =================================================== ========= ========================

The sample and beam pins start 20 um above the shading table, so both groups
lie on the southern part of their edges and face the strip of the top. The
south pins are centred on the 635 um of the south edge east of the shading
table's keep-out.

Every switching port has a buffer of its own (``sg13g2_buf_2`` on inputs,
``sg13g2_buf_4`` on outputs), kept as placed, so the weakest drive of a
function never sits on a partition port. Every input also has an
``sg13g2_antennanp`` diode inside the partition, because the abstract carries
no antenna values for the top's router.

Tracks
~~~~~~

================================ ============ ====== ====================
Passage                          Layer        Tracks Nets planned
================================ ============ ====== ====================
west pins, 172.8 um              Metal3       411    37
east pins, 91.2 um               Metal3       217    20
south edge east of the shading   Metal2       1,323  44
table, 635 um
over the shading table, 64.4 um  Metal5       104    none required
over the element buffer, 137 um  Metal5       222    none required
over the kernel table, 118.8 um  Metal5       192    none required
================================ ============ ====== ====================

Over the SRAMs only Metal5 is free for signals, and the supply straps there
take a third of it. The tracks over the macros are the rows of Metal5 between
those straps. The floorplan needs no signal to cross a macro, since every
macro lies on an edge of the core.

Power grid
~~~~~~~~~~

* Metal1 rails follow the cell rows.
* TopMetal1 straps, 2.2 um wide at a pitch of 75.6 um, run north to south
  over the whole partition, macros included, and are the partition's supply
  pins. The top joins them from its TopMetal2 straps.
* Over each SRAM, horizontal Metal5 straps 1.6 um wide at a pitch of 10 um
  cross every Metal4 supply stripe of the macro (VDD!, VDDARRAY! and VSS!)
  and join the TopMetal1 straps above. The pitch puts VDD straps over the
  upper part of each macro, where VDDARRAY! lies.

Scan and clock
~~~~~~~~~~~~~~

Every flop but the three of the reset synchronizer is swapped for its scan
twin after the floorplan. After global placement the flops are split into
four vertical strips of equal count. Each chain runs north through the
western half of its strip and back south through the eastern half, so that it
starts and ends near the south pins. The chains hold 680 or 681 flops.

The clock tree is built from ``sg13g2_buf_4``, ``sg13g2_buf_8`` and
``sg13g2_buf_16``, with at most 8 sinks on a leaf, since the kit's fanout
limit of 8 binds the clock too. The tree builder is bounded to 200 ps of
skew.

Results
~~~~~~~

The figures are from sign-off run r13 on the routed partition at LANES = 3,
with the port budgets of ``constraints/band_beamformer.sdc``. The
global-route figures are the flow's own estimate, timed by ``make
band-timing`` one mode and corner a session.

================================== ============== ==============
Figure                             slow           fast
================================== ============== ==============
setup worst slack, global route    +0.480 ns      +1.949 ns
setup worst slack, sign-off        +0.451 ns      +2.016 ns
hold worst slack, sign-off         +0.323 ns      +0.082 ns
================================== ============== ==============

The clock tree reaches the registers 1.36 ns after the clock pin at the
slow corner, with 92 ps of skew. Global routing ended without overflow, the
router left no DRC violation, and cells and macros fill 62.0% of the core
(30,022 cells placed, fill excluded).

The placer orders the lanes by their connections, not strictly west to east.
Regions that held each lane's registers to a strip of its own left too few
sites for the rest of the logic at legalization, because the lanes'
combinational cells carry no module names in the flat netlist and could not
join their lanes.

Layout
~~~~~~

.. figure:: band_beamformer_layout.png
   :alt: Routed band_beamformer partition

   The routed partition at LANES = 3 (run r13), made by ``make band-picture``
   (``flow/band_beamformer/picture.tcl``) from the routed DEF. Supply nets
   and fill cells are hidden. The element buffer lies at the top left, the
   shading table at the bottom left and the kernel table at the top right.
