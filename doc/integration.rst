Hengelo-BF integration
======================

The chip sees Hengelo-BF as one hard macro, ``hengelo_bf``, 3,000.48 by 2,003.40 um (6.011 mm2) in IHP SG13G2 at
release 1.1 (3,037.92 by 2,022.30 um, 6.144 mm2, at release 1.0). It
holds four ``band_beamformer`` partitions and 16 SRAMs, runs on ``clk`` (150 MHz) and ``pclk`` (50 MHz), and has 180
signal pins on its west, east and south edges. VDD and VSS come out as TopMetal2 straps across the whole width. The
abstract obstructs every layer from Metal1 to TopMetal2 over the whole outline, so the chip routes nothing across the
block. Inside, signals use Metal1 to TopMetal1.

What the block does at its ports and registers is specified in ``doc/interface.rst``. The figures below come from
the release 1.0 layouts of sign-off runs r19 (partition, commit 17e8aec) and r21 (top, commit 395a323), both SIGNOFF
PASS, unless another run or file is named. Release 1.1 (runs r43 and r44) changes the outline, the power, the ports'
hold budgets and the reset pins' views, which the sections on those subjects give for release 1.1.

Outline and pins
----------------

The abstract ``build/hengelo_bf/handoff/hengelo_bf.lef`` is CLASS BLOCK with its origin at the lower-left corner. The
pin centres below are those of release 1.1 (run r44). The pins keep their order, edges and pitches of release 1.0,
and the smaller outline moves each group by under 20 um.

.. table:: Signal pins, from the abstract

   =============== ======= ======= ======================= ===== ================================================
   Group           Edge    Layer   Pin centres (um)        Pitch Ports, in order
   =============== ======= ======= ======================= ===== ================================================
   samples         west    Metal3  y 204.12 to 284.76      2.52  ``smp_valid``, ``smp_data[0]`` to ``[31]``
   pixels          east    Metal3  y 223.02 to 263.34      2.52  ``pix_valid``, ``pix_data[0]`` to ``[15]``
   scan            south   Metal2  x 1,294.08 to 1,486.08  4.8   ``scan_en``, ``scan_in[0]`` to ``[19]``,
                                                                 ``scan_out[0]`` to ``[19]``
   clocks, resets  south   Metal2  x 1,490.88 to 1,505.28  4.8   ``clk``, ``rst_n``, ``pclk``, ``presetn``
   APB             south   Metal2  x 1,510.08 to 1,913.28  4.8   ``psel``, ``penable``, ``pwrite``, ``pready``,
                                                                 ``pslverr``, ``paddr[0]`` to ``[15]``,
                                                                 ``pwdata[0]`` to ``[31]``, ``prdata[0]`` to
                                                                 ``[31]``
   =============== ======= ======= ======================= ===== ================================================

Bits run upwards on the side edges and eastwards on the south edge, so the 130 south pins form one row from
``scan_en`` to ``prdata[31]``. Every pin is 0.20 um wide along its edge and 0.72 um deep, at the die edge. The
north edge has no pins. Each pin carries its antenna areas in the abstract for the chip's
router.

Supplies
~~~~~~~~

VDD and VSS are 101 horizontal TopMetal2 straps each, 4.0 um wide at a 20 um pitch and alternating up the block:
VSS centred at y = 7.78 + 20k um and VDD at y = 17.78 + 20k um, k = 0 to 100. Every strap runs from x = 1.92 um to
3,036.00 um (VDD) or 3,036.42 um (VSS), over the partitions and SRAMs as well as the top's strip.

.. table:: Supply grid, from ``flow/hengelo_bf/pdn.tcl`` and ``flow/band_beamformer/pdn.tcl``

   ========== ========== =========== ==========================================================================
   Layer      Width (um) Pitch (um)  Use
   ========== ========== =========== ==========================================================================
   TopMetal2  4.0        20.0        the block's supply pins, horizontal over the whole block
   TopMetal1  2.2        37.8        upright straps over the top's strip, margins and channels
   TopMetal1  2.2        75.6        each partition's own upright straps, joined from TopMetal2 where they cross
   Metal4                            the line buffers' own upright stripes, joined from TopMetal2 by stacked vias
   Metal1     0.44       3.78        rails along the rows
   ========== ========== =========== ==========================================================================

The chip's grid joins the block on TopMetal2 alone. TopMetal2 is the kit's top metal and is obstructed over the
outline, so the chip connects at the strap ends on the west and east edges, with straps of its own at the block's
pitch and offsets. Sign-off held every strap at the supply over its whole length, so the chip should join all 202
straps, from both ends where it can.

IR budget
~~~~~~~~~

The block may drop 3% per rail. The sign-off limits share this out as 2% for the partition
(``signoff/band_beamformer.limits.toml``) and 1% for the top level (``signoff/hengelo_bf.limits.toml``). The two
figures add, because the partition's drop is measured from its own TopMetal1 straps and the top's from its TopMetal2
straps with the partitions' current included.

=========================================== ======= ================================================ =======
Level                                       Limit   Static drop                                      Run
=========================================== ======= ================================================ =======
partition, from its TopMetal1 straps        2%      0.107% (1.28 mV)                                 r19
top, from its TopMetal2 straps              1%      0.057% (0.69 mV) on VDD, 0.043% (0.51 mV) on VSS r21
block, sum                                  3%      0.164% (1.97 mV) at most                         r19, r21
partition, release 1.1                      2%      0.099% (1.19 mV)                                 r43
top, release 1.1                            1%      0.050% (0.60 mV)                                 r44
block, sum, release 1.1                     3%      0.149% (1.79 mV) at most                         r43, r44
=========================================== ======= ================================================ =======

That leaves 2.84% of the 3%, 34 mV of the 1.2 V supply, for the chip's grid up to the straps. Note that sign-off fed
each strap as an ideal source along its 3 mm, so the drop along the straps themselves belongs to the chip's share.
The figures are static, on the block's power in the workload run (165.8 mW at the typical corner, run r21). No
dynamic drop and no electromigration limit was judged. The routed top for a chip-level analysis is
``build/hengelo_bf/results/ihp-sg13g2/hengelo_bf/base/6_final.def``.

Workload power
~~~~~~~~~~~~~~

The block draws 144.13 mW at release 1.1 on the workload run (``+test=workload +seed=1``, from ``traffic_start_ns``
to ``traffic_end_ns``, clk at 6.666 ns, typical corner), by sign-off's figure (run r44). Release 1.0 drew 165.84 mW
(run r21). Sign-off counts each partition with its own run (31.65 mW, run r43) and adds the top's own cells
(17.53 mW). ``make power-report`` times the same activity per instance and groups it (``runs/r48_power_breakdown.txt``).
Its partition total is 27.81 mW, 12% below sign-off's, because sign-off's timer counts a register's input-pin energy
about twice (``runs/power_differences.txt``), so the chip should budget with sign-off's figures.

.. table:: Power by group, release 1.1, mW (``make power-report``, run r48)

   =================== ========= ===================
   Group               Partition Top's own cells
   =================== ========= ===================
   clock network       3.843     5.113
   registers           8.436     6.172
   combinational logic 8.863     1.195
   SRAMs               6.662     0.439
   leakage             0.005     0.009
   total               27.810    12.929
   =================== ========= ===================

.. table:: Power by unit, release 1.1, mW (``make power-report``, run r48)

   ============================= ====== ================================ ======
   Partition unit                mW     Top unit                         mW
   ============================= ====== ================================ ======
   ``g_lane[2]``                 5.838  ``u_compounder``                 8.599
   ``g_lane[1]``                 5.793  ``u_sample_distributor``         2.153
   ``g_lane[0]``                 5.660  ``u_config_bridge``              1.102
   ``u_kernel`` and its SRAM     4.372  ``u_top_registers``              0.227
   ``u_queue`` and its SRAM      3.605  ``u_apb_slave``                  0.156
   ``u_input`` and its SRAM      1.023  line buffers, 4 SRAMs            0.440
   ``u_config``                  0.645  cells at the partition pins      0.221
   ``u_sequencer``               0.505  reset synchronizers              0.031
   ``u_detector``                0.344  four partitions (sign-off)       126.601
   ``u_reset``                   0.026
   ============================= ====== ================================ ======

Every clock gate sits in the RTL, and none was added at release 1.1. Each lane's main gate (290 registers) is open in
88.1% of the workload's cycles, its hold gate (80) in 1.4%, its preload gate (50) in 4.1% and its start gate (50) only
when RUN rises. The band input's gate (467 registers) is open in 19.3%, the detector's (275) in 12.4%, and the
compounder's (4,858 registers and the 4 line buffers) in 25.8%. The 16 weight-register gates at the top stay closed
on the workload. Per partition, 293 registers are on the free clock (the configuration, kernel feed, element buffer,
sequencer and reset synchronizer), and 535 at the top.

Clocks
------

=========== ===================== =============== ==============================================================
Clock       func                  shift           Domain
=========== ===================== =============== ==============================================================
``clk``     6.666 ns (150 MHz)    40 ns (25 MHz)  datapath, config registers, 16 SRAMs, clk side of bridge
``pclk``    20 ns (50 MHz)        40 ns (25 MHz)  ``apb_slave`` only, asynchronous to ``clk``
=========== ===================== =============== ==============================================================

Both clocks are constrained with 0.2 ns of setup and 0.05 ns of hold uncertainty and a 5% early and late derate
(``constraints/hengelo_bf.sdc``). They have no phase relation. Every path between them passes the APB bridge's
handshake and is bounded to one clk period in each direction, with hold cut. No chain mixes the clocks, so a tester
may run them in any phase in shift.

.. table:: Clock insertion delay from the pin (ns), from ``runs/r27_clock_report.txt`` on the layouts of r19 and r21

   ============================================ ================ ================ ================
   Sinks                                        slow             typical          fast
   ============================================ ================ ================ ================
   ``clk``, top registers (5,817)               1.950 to 2.082   1.218 to 1.335   0.805 to 0.916
   ``clk``, line buffers (4)                    1.351 to 1.419   0.867 to 0.926   0.591 to 0.644
   ``clk``, partition clock pins (4)            0.786 to 0.899   0.498 to 0.602   0.339 to 0.430
   ``clk``, partition registers (4 x 2,726)     1.996 to 2.177   1.266 to 1.422   0.852 to 0.983
   ``clk``, partition SRAM clock pins (4 x 4)   1.882 to 1.977   1.192 to 1.288   0.803 to 0.892
   ``clk``, every sink (16,741)                 1.351 to 2.177   0.867 to 1.422   0.591 to 0.983
   ``pclk``, registers (88)                     0.395 to 0.402   0.250 to 0.254   0.167 to 0.169
   ============================================ ================ ================ ================

The report times func with propagated clocks, each corner with its own Liberty and SPEF and with the OCV derates
removed. Inside a partition the tree reaches the registers 1.313 to 1.409 ns (slow) after the partition's own clock
pin. The port budgets count from a reference register, whose clock arrives, in sign-off run r21, 1.983 ns (slow),
1.257 ns (typical) and 0.849 ns (fast) after the ``clk`` pin, and 0.389, 0.245 and 0.163 ns after the ``pclk`` pin.
At the slow corner the registers behind the ports lie within 0.045 ns of the mean on ``clk`` (56 registers) and
0.004 ns on ``pclk`` (82 registers).

The block balances its own trees, so the chip drives each clock into one pin. The chip's tree must clock its
registers that drive ``smp_*`` and take ``pix_*`` at the block's reference register, which means treating the
``clk`` pin as a sink with 1.98 ns (slow), 1.26 ns (typical) and 0.85 ns (fast) of insertion delay, and the ``pclk``
pin with 0.39, 0.24 and 0.16 ns. The Liberty views carry the minimum and maximum insertion delay of each tree as
clock tree paths at both pins. The chip may clock its registers at the ports up to 0.2 ns off the reference in the
direction that costs hold (earlier for a register that drives an input, later for one that takes an output), which
the port budgets below hold.

Port budgets
------------

The budgets are the specification's and stand in ``constraints/hengelo_bf.sdc``. Each delay counts from the clock
edge at the reference register, which the constraints choose in each timing session as the register of that clock
whose arrival lies nearest the mean of all of them. An input delay of 2.7 ns means the chip's path may take 2.7 ns
from that edge to the pin, and an output delay of 3.3 ns leaves the chip 3.3 ns from the pin to its capturing
register. Every input, the clocks included, is assumed driven by ``sg13g2_buf_4``, and every output is loaded with
10 fF.

Hold tolerance
~~~~~~~~~~~~~~

Every timed port has a hold budget of -0.2 ns instead of 0: an input's data may change 0.2 ns before the reference
edge, and an output's must stay 0.2 ns after it. Hold repair in the layout flow works to these budgets, and sign-off
checks them, so a hold slack of zero or more leaves each port at least 0.2 ns of skew tolerance between the chip's
register and the block's reference register. The tolerance of a port is its hold slack plus 0.2 ns. In run r39 the
least is 0.227 ns at ``scan_in[16]`` and every functional port keeps 0.344 ns or more, against 0.090 ns at
``smp_valid`` on the release layout of run r21, whose budgets were 0. The chip meets these budgets where the clock
edge at its register, with its shortest path to or from the pin, lies no more than 0.2 ns on the hold side of the
reference.

.. table:: Port budgets and the worst slack of sign-off run r39, against these budgets (ns)

   ================================================= ===== ============ ============ =============== ===========
   Ports                                             Clock func, max    shift, max   Setup slack,    Hold slack,
                                                           and min      and min      slow            fast
   ================================================= ===== ============ ============ =============== ===========
   ``smp_valid``, ``smp_data`` (in)                  clk   2.7, -0.2    2.7, -0.2    +1.804          +0.144
   ``pix_valid``, ``pix_data`` (out)                 clk   3.3, -0.2    3.3, -0.2    +1.675          +0.156
   ``psel``, ``penable``, ``pwrite``, ``paddr``,     pclk  8.0, -0.2    8.0, -0.2    +6.660          +0.193
   ``pwdata`` (in)
   ``prdata``, ``pready``, ``pslverr`` (out)         pclk  8.0, -0.2    8.0, -0.2    +9.869          +0.166
   ``scan_in`` except bit 3                          clk   1.333, -0.2  8.0, -0.2    +29.259 (shift) +0.027
   ``scan_out`` except bit 3                         clk   1.333, -0.2  8.0, -0.2    +29.332 (shift) +0.213
   ``scan_in[3]``                                    pclk  1.333, -0.2  8.0, -0.2    +30.441 (shift) +0.177
   ``scan_out[3]``                                   pclk  1.333, -0.2  8.0, -0.2    +30.482 (shift) +0.227
   ``rst_n``                                         none  6.666 at     40 at most   +5.721          not checked
                                                           most
   ``presetn``                                       none  20 at most   40 at most   +19.566         not checked
   ``scan_en``                                       none  held 0       held 1       not timed       not timed
   ================================================= ===== ============ ============ =============== ===========

Scan ports get a fifth of the clk period in both modes, chain 3 included. In func the case analysis leaves only the
partitions' scan inputs live. The resets are bounded from the pin to their first synchronizer stages with clock
latency ignored, because neither has a timing relation to a clock at its pin (see Resets). The slacks are taken from sign-off's timing reports (``--only slack`` on the layout of run
r39), in func for the functional ports and in shift for the scan ports. The delay cells that hold repair adds for the
tolerance cost the inputs setup slack (``smp_*`` 0.632 ns, the APB inputs 1.511 ns) against the release layout, and
``make port-hold`` lists the hold and setup slack of every port by group (``runs/r39_port_hold_tolerance.rst``). The
worst paths of both levels, grouped by unit, are in ``runs/r26_timing_triage.txt``.

The hand-off SDCs are written from the routed layout in a slow-corner session and name the reference as
``-reference_pin``. On the layout of run r21 these were
``u_compounder.gen_band[0].u_statistics.column_squares_3[17]$_DFF_P_/CLK`` for ``clk`` and
``u_apb_reset.meta$_DFF_PN0_/CLK`` for ``pclk``. Sign-off chose its own in each corner's session, at the slow corner
``u_config_bridge.rdata[24]$_DFFE_PP_/CLK`` and ``u_apb_slave.hold_wdata[15]$_DFFE_PP_/CLK``. The two ``clk``
references lie 17 ps apart at the slow corner and the two ``pclk`` references 4 ps apart.

Resets
------

Both resets are active low and asynchronous at the pins. Each is taken by a synchronizer in its own domain, and no
synchronizer stage is on a scan chain.

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 56

   * - Reset
     - Synchronizer
     - Minimum
     - Behaviour
   * - ``rst_n``
     - ``u_core_reset``, three flops without reset, clocked by ``clk``
     - 16 clk cycles (107 ns)
     - The core enters reset on the third or fourth rising ``clk`` edge after ``rst_n`` falls and leaves it on the
       third or fourth after it rises. The second flop enables the line buffers, which are disabled one edge before
       the registers clear and enabled one edge before they are released.
   * - core reset
     - ``u_band0/u_reset`` to ``u_band3/u_reset``, alike
     - as above
     - Each partition takes the top's core reset through its own three flops, three or four edges later, and
       enables its SRAMs from the second.
   * - ``presetn``
     - ``u_apb_reset``, two flops
     - 4 pclk cycles (80 ns)
     - Asserted at once and released on the second rising ``pclk`` edge. The pclk domain drives no SRAM.

``rst_n`` also reaches the pclk side through two flops without reset (``u_apb_slave.u_core_reset_sync``), whose output
clears the core-alive synchronizer there, so an APB transfer that the reset cuts ends by the third pclk edge after the
fall. It must be free of glitches. The minimum lengths follow from the bridge handshake and are derived in
``doc/interface.rst`` (Resets), with the outcome of each reset in each phase of a transfer.

Timing at the reset pins
~~~~~~~~~~~~~~~~~~~~~~~~

Neither reset has a timing relation to a clock at its pin. ``u_core_reset`` takes ``rst_n`` on the D pin of its first
flop and resolves a change near a ``clk`` edge in its later flops, and ``u_apb_slave.u_core_reset_sync`` does the same
in ``pclk``. ``u_apb_reset`` is cleared by ``presetn`` at once and released through its own second flop. The chip
therefore times no path into either pin against ``clk`` or ``pclk``, and the Liberty views carry no arc for them
(``flow/hengelo_bf/views_without_arcs.toml`` gives the reasons, and ``make check-views-timing`` fails on any other pin
without an arc). What the chip must keep at the pins instead:

=============================== ================================= =================================
Requirement                     ``rst_n``                         ``presetn``
=============================== ================================= =================================
glitches                        none, low or high                 none, low or high
assertion                       at least 16 clk cycles            at least 4 pclk cycles
clocks                          both while low and at the         both at the release
                                release
transition at the pin           within the views' max_transition  within the views' max_transition
=============================== ================================= =================================

Inside the block, ``constraints/hengelo_bf.sdc`` bounds each pin to its first stages as a pure delay of one period of
the fastest clock it reaches, so that a change reaches them within one edge. The bounds are 6.666 ns for ``rst_n``, to
``u_core_reset`` and ``u_apb_slave.u_core_reset_sync``, and 20 ns for ``presetn``, to ``u_apb_reset``. Flat timing met
them with 6.194 and 19.643 ns to spare at the slow corner on the release 1.5 layouts (``make check-views-timing`` on
run r81). The chip's own wire to the pin comes before these paths and needs no bound.

The core reset leaves ``u_core_reset`` in ``clk`` and enters each partition's ``u_reset`` on a D pin in ``clk``. The
partition's own constraints take its ``rst_n`` as asynchronous with hold cut, because its views cannot see the top's
synchronizer, so the path is timed flat (``make flat-timing``, ``runs/r37_reset_crossing.rst``). Its least slack is
+1.894 ns for setup (slow, coupling doubled) and +0.480 ns for hold (fast, coupling removed).

The chip brings the block up as follows:

#. Start ``clk`` and ``pclk``. Both clocks must run while ``rst_n`` is low, and while either reset is
   released.
#. Assert ``rst_n`` for at least 16 clk cycles and ``presetn`` for at least 4 pclk cycles, together or alone. A reset
   of one domain alone leaves the other running.
#. Release both. Start the first APB transfer at least 7 pclk cycles (140 ns) after ``rst_n`` rises, since an earlier
   one ends with ``pslverr``.
#. Load the tables, weights and shifts with CTRL.RUN clear, then set RUN. Samples before RUN is set are dropped.

No reset clears the SRAMs, so the tables hold unknown values after power-up until software writes them.

Scan
----

Full scan uses muxed scan flops and 20 chains, four in each partition and four in the top. ``scan_en`` is common to
every chain and is also the test enable of every clock gate, which it forces open.

.. table:: Chains traced in the r19 and r21 netlists (``make scan-check-top``, ``build/netcheck/scan_top``)

   ================================== ======== ====================== ===========================================
   Chains (``scan_in`` to             Clock    Registers              Contents
   ``scan_out``)
   ================================== ======== ====================== ===========================================
   0, 1, 2                            ``clk``  1,938, 1,938, 1,936    the top's clk registers, cut by x across the
                                                                      strip
   3                                  ``pclk`` 82                     ``apb_slave``
   4b + 4 to 4b + 7 for ``u_band`` b  ``clk``  680, 681, 681, 681     the partition's registers in four strips
   ================================== ======== ====================== ===========================================

There are 16,786 scan flops and 73 clock gates in all. The stages of the five synchronizers at the top (11 flops) and
of each partition's reset synchronizer (3 flops) stay plain flops. No chain inverts, so a bit leaves ``scan_out`` as
it entered ``scan_in``. A shift test runs in this order, as the scan shift check does:

#. Hold ``scan_en`` high, the functional inputs low, and run ``clk`` and ``pclk`` at 40 ns.
#. Pulse ``rst_n`` and ``presetn`` low (4 cycles in the check), then hold both high. The chains shift with both
   resets inactive, which the shift-mode crossing entry of ``signoff/hengelo_bf.toml`` assumes.
#. Change ``scan_in`` and strobe ``scan_out`` at the falling clock edge, half a period from the capturing edge. A
   chain of L registers returns its first bit after L cycles, so a full load of chains 0 and 1 takes 1,938 cycles
   (77.5 us).
#. Lower ``scan_en`` and apply a core reset before functional use.

The check shifted a marked pattern through all 20 chains at once in 3,900 cycles and passed
(``build/netcheck/scan_top/sim.log``). It covers shift alone. No test patterns have been generated and no capture
cycle has been simulated. Capture at up to 150 MHz is timed as func. ``scan_en`` is constant in both sign-off modes,
so no path from it is timed, and the chip's test controller must switch it with the clocks stopped or time that
path itself.

SRAMs
-----

The 16 macros are the kit's, with no memory BIST. Names below are those of the hand-off netlists, where each level's
own hierarchy is flattened into escaped names with dots and the partitions keep theirs. The RTL path is the same
with dots throughout (``hengelo_bf.u_band0.u_input.u_shading.u_macro``).

.. list-table::
   :header-rows: 1
   :widths: 44 32 24

   * - Instance, b = 0 to 3, k = 0 to 3
     - Macro
     - Place (um), orientation
   * - ``u_band``\ b\ ``/u_queue.u_buffer.u_macro`` (element buffer)
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4.80, 574.56 in the partition, R0
   * - ``u_band``\ b\ ``/u_input.u_shading.u_macro`` (shading table)
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 4.80, 3.78 in the partition, MX
   * - ``u_band``\ b\ ``/u_kernel.u_kernel.u_macro`` (kernel table)
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1,012.80, 593.46 in the partition, R0
   * - ``u_compounder.gen_line_buffer[``\ k\ ``].u_line_buffer.u_macro`` (line buffer k)
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2,119.68 (k = 0, 1) or 2,556.48 (k = 2, 3), and 3.78 (even k, MX) or 362.88 (odd k, R0)

The partitions sit at (64.80, 521.64), (64.80, 1,277.64), (1,538.88, 521.64) and (1,538.88, 1,277.64) for
``u_band0`` to ``u_band3``, all R0. Each macro sits behind a wrapper (``rtl/sram_*.sv``) whose constants become kit
tie cells in the netlists.

================================================ ======================================================
Pins                                             Tied to
================================================ ======================================================
A_DLY, B_DLY                                     1
A_BIST_* and B_BIST_* (EN, CLK, MEN, WEN, REN,   0
ADDR, DIN, BM)
A_BM                                             all ones, except the shading table (the set's mask)
element buffer A_REN, B_WEN, B_DIN, B_BM         0 (port A writes, port B reads)
================================================ ======================================================

Each macro's MEN is its access enable gated by the second flop of its level's reset synchronizer. The read data of
every macro goes straight into a register at its pin edge, because clock-to-output is about 5.3 ns at the slow corner.

Registers
---------

The register map, the partition configuration space and the APB transfer rules are in ``doc/interface.rst``, section
Registers. ``paddr[1:0]`` is not read.

Views
-----

``make handoff`` builds both levels from RTL to GDS and writes both folders, and ``make hengelo-handoff`` and
``make band-handoff`` write one level each. The top's views in the build are from the layout of run r21 (commit
395a323) and the partition's from the layout of run r19 (commit 17e8aec, identical to that of r16). The partition's
were written again beside the top's, from the same layout and with view scripts unchanged since 17e8aec. Sign-off run
r21 read these GDS files and the partition's abstract and Liberty (hashes in
``build/signoff/hengelo_bf/report.json``). Within the hand-off targets, ``make hengelo-abstract`` and
``make band-abstract`` write the abstract, Liberty, SPEF and SDC files, and the GDS and netlist are copied from the
routed results.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - View
     - ``build/hengelo_bf/handoff/``
     - ``build/band_beamformer/handoff/``
     - Notes
   * - GDS
     - ``hengelo_bf.gds``
     - ``band_beamformer.gds``
     - The top's holds the partitions, SRAMs and cells. MD5 fcdaf910d14d and 3de8dda6c4e4.
   * - LEF abstract
     - ``hengelo_bf.lef``
     - ``band_beamformer.lef``
     -
   * - Liberty
     - ``hengelo_bf_{slow,typ,fast}.lib``
     - ``band_beamformer_{slow,typ,fast}.lib``
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C, one session a corner with its own SPEF
   * - netlist
     - ``hengelo_bf.v``
     - ``band_beamformer.v``
     - The top's instantiates ``band_beamformer`` without defining it, so both are needed.
   * - SPEF
     - ``hengelo_bf_{slow,typ,fast}.spef``
     - ``band_beamformer_{slow,typ,fast}.spef``
     - one extraction, capacitance scaled by 1.12, 1 and 0.88, resistance nominal
   * - SDC
     - ``hengelo_bf_func.sdc``, ``hengelo_bf_shift.sdc``
     - ``band_beamformer_func.sdc``, ``band_beamformer_shift.sdc``
     - the top's with the reference pins resolved, the partition's as in ``constraints/``

The partition folder also holds its routed DEF and database, and each folder a ``*_views.sdc`` (the constraints
without driving cells) that the timing views were written from. The partition's SDCs and both ``*_views.sdc`` source
the sign-off command's ``sdc.tcl`` to find their reference register and cannot be read without it. The SRAMs' fast
views are the kit's 1.32 V, -55 C corner. ``make check-views`` reads each level's abstract and Liberty back, outside
CI. ``make check-views-timing`` times the top's Liberty views against flat timing of the same layouts at every port
group with an arc, in each mode and corner, and lists the pins without one: ``rst_n`` and ``presetn`` (see Resets)
and ``paddr[1:0]``, which are not read. In run r38 the views agree within 0.001 ns on the functional ports and
0.030 ns on the scan ports.

Release 1.2
-----------

Release 1.2 keeps the RTL, the outline, the pins and the port budgets of release 1.1, and the top's abstract is
written as before. Inside the block:

* The partition's abstract obstructs Metal2 to Metal5 only from 0.72 um inside its edges, the depth of its pins, and
  TopMetal1 not at all. The partition keeps its own routing out of that strip, and the hand-off fails on any shape
  there other than a pin's own wire (``scripts/pin_strip_check.py``). A later top may route in the strip.
* The nets between the top and the partitions are driven within 0.5 ns of transition at the slow corner, a limit of
  the layout flow only, so the top's drivers hold those nets against their neighbours. The partitions' scan outputs
  and the pixel outputs' repeater chains get double spacing. The crosstalk report on the release 1.2 layout finds
  one net over its 0.24 V glitch rule (run r60): a partition output, ``u_band3/beam_data[4]``, at 0.281 V beside
  a clock net of the top, held by the partition's own port buffer. The core resets into the partitions read 0.058 V
  or less (0.298 V at release 1.1)
* The views keep the library's transition and fanout limits, as at release 1.1: the flow's limits are left out of
  the constraints they are written from.
* Sign-off judges an output budget against the reference register's late arrival for setup and its early one for
  hold (``signoff/pending``, ``signoff_output_reference``). Against the mean arrival that the budgets are defined by,
  both read about 0.11 ns optimistic on the top's outputs. The 0.2 ns hold tolerance covers the hold side, and
  flat timing checks setup at every output with the early capture.

Release 1.3
-----------

Release 1.3 keeps the RTL, the outline, the pins, the port budgets and the abstract's obstructions of release 1.2,
and hands the block off filled. Its GDS carries fill on every layer that the block owns:

* Metal1 to Metal5 inside each partition, from the partition's own layout, which stays 3.78 um or more inside the
  partition's edge and out of its pin strip.
* Metal1 to Metal5 in the top's strip, channels and margins, and TopMetal1 and TopMetal2 over the whole core, the
  partitions included, 3.05 um from every top-metal shape.
* Activ and GatPoly through decap cells (``sg13g2_decap_4``) in the top's empty row sites, since fill shapes may not
  lie over cells.

The chip's fill must follow these rules at the block:

* No fill inside the block's outline on any layer. The block's abstract obstructs Metal1 to TopMetal2 over its whole
  outline, and the block's own fill already meets the kit's density rules there (runs r65 and r67), and its
  extra rules (``make decks-top``, run r67).
* The block leaves a ring between its core and its outline unfilled (1.92 um on the west and east sides, 3.78 um on
  the south and north), so chip fill that keeps the kit's fill spacing (0.42 um on Metal1 to Metal5, 3.0 um on
  the top metals) from the outline cannot come too close to the block's fill. Each 800 x 800 um window across the
  outline is judged with both, and the block alone reaches 35% or more on every metal layer and on Activ, and 25%
  on the top metals.

Timing, power and the views come from extractions in which fill counts as grounded, the worst case for a wire's
capacitance. The hand-off SPEF and the Liberty views include it. Sign-off's own extraction leaves fill out, and
its figures are held to the filled layout by the project's own measurement (``signoff/pending``,
``signoff_fill_extraction``).

Release 1.4
-----------

Release 1.4 makes each partition guard its element buffer against a sample stream that breaks the rate rule. It is a
functional ECO on the release 1.3 layouts, which changes the partition and leaves the top's own layout as it was:

* The partition's outline, pins, pin order, abstract (LEF) and power grid are release 1.3's. Its GDS, netlist,
  SPEF and timing views are new. Of about 540 arcs in each corner's view, 535 move by less than 0.01 ns (the
  largest, ``cfg_rdata[0]``, by 8 ps at the slow corner). The other five are the clock's minimum pulse width
  (up to 29 ps more at the slow corner) and the setup and hold required at ``scan_en`` (hold up to 0.30 ns more at
  the slow corner and 0.11 ns at the fast corner), which both modes hold constant by case analysis.
* The top's database, netlist, SPEF, pins and abstract are release 1.3's, and its GDS is merged again with the ECO
  partition. Its own timing views, written again against the ECO partition's, move by less than 1 ps on 995 of
  1,000 arcs a corner. The others are again the clock's minimum pulse width (up to 29 ps more) and the setup and
  hold required at ``scan_en`` (hold up to 0.26 ns more at the slow corner and 0.11 ns at the fast corner). The chip
  must hold ``scan_en`` steady in each mode, as the block's modes assume.
* Software gets one register bit, DROPPED (bit 1 of each partition's word at 0x808, write 1 to clear). It reads 1
  after a partition dropped a range bin because the stream broke the rule. The four partitions always drop alike, so
  reading one partition is enough, and the image since the last clear is to be discarded. No port changes.

Release 1.5
-----------

Release 1.5 mends two RTL faults and builds both levels again from RTL, with the guard of release 1.4 in it:

* The outline (3,000.48 by 2,003.40 um), the pins and their layers and places are release 1.3's and 1.4's, checked
  against the release 1.3 top rebuilt at commit f43d2fb. The abstract's antenna values on 81 pins differ, since the
  routing behind the pins is new. Every other view is new.
* A transfer that ``rst_n`` cuts ends with ``pslverr`` and ``prdata`` 0 by the third pclk edge that samples the reset
  low, and one that the core acknowledged before may end normally at the first or second such edge
  (``doc/interface.rst``, Resets). Both clocks must run while ``rst_n`` is low.
* A DET_SHIFT write while running applies to whole beams. Software sees no other change.

Not checked at sign-off
-----------------------

Sign-off passed at both levels, but it leaves these out, and the chip team must check them on the chip:

- Crosstalk. No sign-off check looks at crosstalk noise or delay, and the top's global-route repair ran with the
  router's noise cures off. Our own report on the r21 layout (``runs/r37_top_crosstalk.txt``, the 335 top nets into
  the partitions, with the SPEF's coupling capacitors) keeps this rule: every such net's transition at its loads
  within 50% of the library's max_transition, setup and hold met with every coupling doubled (slow) and removed
  (fast), and a glitch bound below 20% of 1.2 V (0.24 V). The glitch counts every neighbour on a net with a load
  that acts without a clock or that func leaves untimed (the scan enables), and only the neighbours that can switch
  near the capture edge on a net whose loads all sample in ``clk``. No neighbour is in ``pclk`` or unclocked. The
  worst transition is 1.219 ns against 2.507 ns (48.6%), setup keeps +0.748 ns and hold +0.122 ns. One net breaks
  the glitch part: the core reset into ``u_band0`` and ``u_band1`` (``net7258``, 0.543 V), because it also clears a
  top register at once. The core reset into ``u_band2`` and ``u_band3`` (``net6976``) samples in ``clk`` only and
  reads 0.072 V (``runs/r37_reset_crossing.rst``). Clock nets are not covered.
- Metal density. Neither the top's sign-off (run r21) nor the extra-rule run (r22) checked it. From release 1.3 on
  every top sign-off runs the kit's density rules on the merged GDS.
- The kit's extra DRC rules. The top's routine sign-off leaves them out above 10,000 cells. They ran once on the
  hand-off GDS of the top in run r22 and passed (3 of 3 items, 168 minutes), with the partition as a black box,
  which its own sign-off checks.
- The SRAMs' insides, which DRC takes as the kit's black boxes (runs r21 and r22).
- Timing across the hierarchy. Sign-off times the partitions through their Liberty views. ``make flat-timing`` on
  the same layouts gives func setup +0.494 ns (slow) and hold +0.079 ns (fast), and times the core reset into each
  partition with coupling doubled and removed (see Resets).
- Reset crossings in shift, which sign-off lists with a reason and does not search.
- Dynamic IR drop and electromigration, as given under IR budget.
- Scan capture and test patterns, as given under Scan.

Open items
----------

The first four stand in ``signoff/pending``, which sign-off does not judge. The next six are from the README's
Status.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - top stage margins
     - At global route, 2 of the 100 worst shift setup endpoints at the slow corner (``scan_out[18]`` and
       ``scan_out[14]``) read up to 0.360 ns below sign-off, against 0.3 ns allowed. Both have over 29 ns of slack
       at sign-off.
   * - top size against the estimate
     - 35,375 synthesized cells against an estimate of 22,000. The specification corrects the planned size by unit.
   * - the kit's extra DRC rules at the top
     - Not in the routine sign-off. Passed once on the final top layout (run r22), density not checked.
   * - core reset into ``u_band0`` and ``u_band1``
     - Glitch bound 0.543 V against 0.24 V on ``net7258``, which also clears a top register at once
       (``runs/r37_reset_crossing.rst``).
   * - noise cures at the top's global route
     - Off, because with the slow corner loaded they buffered 12,446 nets over the partitions. No crosstalk check.
   * - top Metal5 capacitance
     - 4.8% below extraction in the flow, inside the 5% limit.
   * - middle channel
     - Planned at 69% of its tracks beside the lower row's pins, routed at 42% at most.
   * - surviving mutants
     - Listed with their reasons in runs r13 and r14.
   * - clock-gate idle check
     - Runs in the extra benches only, so it does not count at a release.
   * - stricter antenna check
     - 34 minutes at the top, outside CI. 0 gates marked at either level (run r23).
