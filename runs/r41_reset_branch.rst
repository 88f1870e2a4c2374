r41: the core reset into u_band0 and u_band1 without a top register on it
=========================================================================

The core reset reaches the partitions on two nets from ``u_core_reset.rst_n_sync`` in clk. On the release layout
(run r21) the buffering of the reset tree had also hung the clear of
``u_top_registers.gen_weight_band[1].gen_weight_word[0].word_q[30]`` on ``net7258``, the long branch to ``u_band0``
and ``u_band1``. The crosstalk report therefore judged that net as one that acts without a clock, with every
neighbour switching, and its charge-sharing bound of 0.543 V broke our 0.24 V rule (run r37).

Change
------

``flow/hengelo_bf/reset_branches.tcl``, sourced from ``pre_global_route.tcl`` ahead of the antenna diodes, runs after
the tree's repair and before global routing. It finds the partitions by their master and takes the net on each
``rst_n`` pin. Every load of such a net that is not a partition's ``rst_n`` is moved by ``insert_buffer
-load_pins`` onto a new buffer of the driver's cell, placed at the driver. The new buffer's input is then moved
to the driver's own input net, so that it becomes a sibling branch of the reset tree. Left on the partition net,
it would carry a glitch from the long branch to the clear, and the report, which follows loads through
buffers, would still class the net as acting without a clock. The buffer is marked dont_touch, and the cells
are legalized. The step stops with a plain message when it finds no partition, a partition without a connected
``rst_n``, a net that also reaches a port or has not exactly one driver, or a driver that is not a buffer.

On the release netlist it moved one load:

.. code-block:: text

   reset_branches: 1 loads of net7258 moved to reset_branch10253 beside fanout7262
   reset_branches: 2 nets into the partitions' rst_n, 1 other loads on 1 new branches

Sourced on the partition's own layout, which holds no partition, the step stopped as it must:
``reset_branches.tcl: no instance of band_beamformer in the layout``.

Rebuild
-------

``make hengelo-handoff TOP_CPUS=12-14`` ran on a copy of the release build, after the platform was written
again in the new folder, in 3 minutes on 3 cores. The synthesized netlist and every stage up to ``4_cts.odb``
equal those of run r21 byte for byte, so the two layouts differ from global routing on. In the final layout
``net7258`` drives ``u_band0/rst_n``, ``u_band1/rst_n`` and their two diodes, and ``reset_branch10253`` (an
``sg13g2_buf_4`` beside ``fanout7262``) drives the register's ``RESET_B`` alone. ``net6976`` had no other load and
is unchanged. The repairs after global routing, which buffer the reset tree again (``fanout10682`` in r21), did not
join the loads back.

Reset nets into the partitions
------------------------------

From ``make crosstalk-report`` on the r21 layout (run r37) and on this one (``runs/r41_top_crosstalk.txt``). The
figures are coupling share and glitch with the holding driver.

======================================= ====================== ================== ================= ===========
Net                                     Class                  Every neighbour    Near the edge     Judged
======================================= ====================== ================== ================= ===========
``net7258`` into u_band0, u_band1, r21  acts without a clock   0.452, 0.543 V     0.040, 0.041 V    0.543 V
``net7258`` into u_band0, u_band1, r41  sampled in clk         0.509, 0.611 V     0.041, 0.041 V    0.041 V
``net6976`` into u_band2, u_band3, r21  sampled in clk         0.424, 0.509 V     0.073, 0.072 V    0.072 V
``net6976`` into u_band2, u_band3, r41  sampled in clk         0.515, 0.618 V     0.088, 0.068 V    0.068 V
======================================= ====================== ================== ================= ===========

.. code-block:: text

   net7258      u_band0/rst_n u_band1/rst_n    sampled in clk; endpoints: sampled in clk 2
     every neighbour: share 0.509, glitch 0.611 V (holding 731 ohm, largest neighbour net6334 16.99 fF)
     neighbours near the edge: share 0.041, glitch 0.041 V; judged 0.041 V
     covered in the sampling clock: 53, least window margin 0.488 ns to setup, 0.010 ns to hold; own slack 1.984 ns setup (slow, x 2), 0.836 ns hold (fast, x 0)

Both reset nets now meet the rule as clk nets. The bound with every neighbour switching rose on both with the new
routes, but it is no longer the one that judges them.

Other nets into the partitions
------------------------------

The new global route and its repairs moved other nets, and three of them now break the rule, against none on r21:

========================================= =============================== ==================== ====================
Net                                       Class                           r21                  r41
========================================= =============================== ==================== ====================
``u_band2/scan_en`` (net10108, net10109)  untimed in func                 0.050 V, 357 ohm     0.654 V, 2918 ohm
``net6191`` from ``scan_in[3]``           sampled in clk                  0.108 V              0.248 V
``band_data[49]`` to ``u_band1``          sampled in clk                  0.010 V              0.243 V
========================================= =============================== ==================== ====================

The scan enable into ``u_band2`` is driven by a fanout buffer that the repair after global routing inserts. The
sizing pass there resized 2,073 cells on r21 (2,069 up) and 840 on this layout (825 up), and it left that buffer an
``sg13g2_buf_1`` where r21 had an ``sg13g2_buf_16``. The flow holds neither the strength of the scan enable drivers nor the routes
of the two data nets, so their figures move with any change ahead of global routing. The stronger scan enable
drivers tried in run r32 read 0.099 V at worst. These three nets are listed in ``signoff/pending``
(``top_partition_net_glitch``).

Timing and cells
----------------

Sign-off figures are from ``signoff run signoff/hengelo_bf.toml --only
constrained,sdc,exceptions,crossings,macros,grid,routing,slack -j 3``, r21 as read in run r38. Flat figures are from
``make flat-timing``.

=============================================================== ===================== =====================
Figure                                                          r21                   r41
=============================================================== ===================== =====================
sign-off setup slack, worst                                     +0.578 ns             +0.649 ns
sign-off hold slack, worst                                      +0.090 ns             +0.089 ns
recovery, removal at the moved ``RESET_B`` (slow, fast)         +2.648, +1.116 ns     +3.396, +0.939 ns
flat func setup (slow), hold (fast)                             +0.494, +0.079 ns     +0.494, +0.079 ns
flat across the partition edge, setup and hold                  +2.267, +0.175 ns     +2.168, +0.127 ns
core reset into the partitions, setup (slow x2), hold (fast x0) +1.894, +0.480 ns     +1.984, +0.401 ns
flat setup inside the top with coupling x2 (slow)               -0.473 ns, 52 ends    -0.981 ns, 52 ends
buffers in the netlist (``sg13g2_buf_*``)                       4,126                 4,131
of them timing repair buffers (the flow's count)                2,971                 2,976
standard cells, area                                            40,753, 709,167 um2   40,757, 701,505 um2
routed wire length                                              2,165,325 um          2,161,218 um
global route overflow, router DRC violations                    0, 0                  0, 0
=============================================================== ===================== =====================

The eight checks passed: constrained, sdc, exceptions, crossings, macros, grid, routing and slack (19, 21, 3, 6, 11,
7, 6 and 48 items), 26,114 timed endpoints and 352 excepted, as before. ``--only electrical`` passed its 19 items,
with the driver's input net at the fanout limit of 8. ``make equiv-top`` proved the routed netlist equal to the RTL
in 7 s. ``make flat-timing`` passes. The 52 endpoints that miss with every coupling doubled lie inside the top
(worst from ``u_config_bridge.band[0]`` to ``u_config_bridge.completion``, from ``band[1]`` on r21), and that
target does not judge them.

``top_reset_glitch`` is closed in ``signoff/pending``.

Not run: a whole sign-off of the new layout, with its antenna, DRC, LVS, clocks and record checks, the stage margins
against sign-off (``top_stage_margins`` still holds the figures of r21), the top's views against flat timing, and
the partition, which did not change.
