r12: synthesis at LANES = 3 and the layouts that led to the re-freeze
====================================================================

The sizing rule sets LANES to the value that comes nearest 28,000 cells per partition at synthesis. The first
synthesis (r01) gave 42,486 cells at LANES = 6, about 5,200 per lane, so LANES = 3 was set in the RTL and the model
(commit 2ea9ebf). The RTL was frozen again at commit 9c1dff7.

Synthesis
---------

=========================== =============== =============== ===============
Level                       Cells           Registers       Area (um2)
=========================== =============== =============== ===============
``band_beamformer`` (r01)   42,486          4,454           776,087
``band_beamformer``         26,524          2,726           555,937
``hengelo_bf``              35,448          5,905           564,745 without the partitions
=========================== =============== =============== ===============

Cells and registers by unit are in the specification's Sizing section, from ``make unit-sizes``. The block is
4 x 26,524 + 35,448 = 141,544 cells with 16 SRAMs.

Layout runs before sign-off
---------------------------

Each row is a layout of both levels from the same netlists, judged at global route and after routing.

=============================================== ============================== =================================
Change                                          Before                         After
=============================================== ============================== =================================
outline derived at 62% and 2:1, kernel table    south pins need 206.4 um, gap  pins east of the shading table
in the north-east corner                        of 201 um                      (check passes)
compounder selects registered per band          placed WNS -2.02 ns (r11)      -0.247 ns before the late repair
top TopMetal1 keeps all its tracks in global    3 tracks over on TopMetal1     no overflow
route                                           (clock leaf nets)
partition SRAM hold margin in the flow          hold -0.011 ns at sign-off     +0.082 ns
                                                (kernel table data inputs)
partition placement density 0.60                1 track over on Metal3 by      no overflow
                                                ``band_input``
layer values with coupling counted once         C 18 to 33% above extraction   within 5% (``make *-correlation``)
sign-off on the kit's own Liberty               up to 0.22 ns apart from the   within 8 ps of stage timing
                                                flow's timer                   (partition)
partition global route with the slow corner     margins up to 0.585 ns (top)   partition within 0.160 ns
alone                                                                          (stage margins pass)
=============================================== ============================== =================================

A slow-corner-only global route at the top was tried as well. Its estimate was within 0.186 ns of sign-off in func,
but its repair inserted 12,446 buffers for nets into or over blocks (70.2% of the strip), against 160 with two
corners, so the top keeps both corners and its stage margins stay open (``signoff/pending``).

The SRAM wrappers' input-timing assertion failed the four-state check at power-up, on the line buffers'
gated clock, which is unknown until the first core reset. It now holds only while the macro is enabled (commit
9c1dff7), which is the case of design review R11. The four-state check then passed.
