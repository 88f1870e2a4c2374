r37: the core reset into the partitions, by what its loads do
=============================================================

The crosstalk report of run r28 judged every net into a partition's ``rst_n`` or ``scan_en`` pin, which it named
as asynchronous, with its full glitch bound, every neighbour switching at once. The two nets that carry the core reset into the partitions broke the 0.24 V rule (``net7258``,
0.543 V, and ``net6976``, 0.509 V). Both are driven from ``u_core_reset.rst_n_sync``, a flop in clk, and each
partition takes them on the D pin of its own ``u_reset`` first stage in clk, so at flat level they are clk data.
We extended ``make crosstalk-report`` to classify every net by what its loads do and every neighbour by its clock,
and ``make flat-timing`` to time the reset path from the top into each partition. Both ran on the layouts of runs
r21 (top) and r19 (partition), read from the release build, in func mode.

Classification
--------------

Each load is followed through the combinational cells, across the partition pin, to the pins where the value is
used. A pin with a timing check and no arc to an output samples on its clock's edge. A set or clear, a latch
input, a clock pin, an unconstrained port or a pin without a check acts without the edge. A neighbour takes the
clocks of its driver, is static where the mode holds it constant, or is unclocked.

=========================== ===== ============ ==================================================================
Net class                   Nets  Endpoints    Judged with
=========================== ===== ============ ==================================================================
sampled in clk              331   673 (1)      the neighbours that can switch near the capture edge
acts without a clock        1     3 (2)        every neighbour
untimed in func             3     11,308 (3)   every neighbour
=========================== ===== ============ ==================================================================

(1) 514 D and 140 SCD pins of registers in clk, and 19 ``scan_out`` ports timed against clk. (2) Two ``u_reset``
first stages and ``RESET_B`` of ``u_top_registers.gen_weight_band[1].gen_weight_word[0].word_q[30]``, which the
core reset on ``net7258`` clears at once. (3) SCE pins of scan flops in clk. The three ``scan_en`` nets are held by
case analysis in func, so they have no required time.

No neighbour of any of the 335 nets is in pclk or unclocked. Of 28,950 fF of coupling, 28,327 fF is to nets in clk,
252 fF to the clk tree and 372 fF to nets held constant in func.

A neighbour in clk is shown covered when its switching window, from its own timing, clears the loads' required
window: its latest arrival with coupling doubled at the slow corner, plus 0.625 of its slew (the ramp over 0.8 of
the swing) and one slew of the victim's holding driver, is no later than the loads' setup requirement, and its
earliest arrival with coupling removed at the fast corner, less 0.625 of its slew, is no earlier than their hold
requirement. Every other neighbour in clk is counted as near the edge, as is every clock tree net, whose edge
coincides with the capture.

Reset nets
----------

================================== =================== ================== ================== =========
Net                                Class               Every neighbour    Near the edge      Judged
================================== =================== ================== ================== =========
``net7258`` into u_band0, u_band1  acts without clock  0.452, 0.543 V     0.040, 0.041 V     0.543 V
``net6976`` into u_band2, u_band3  sampled in clk      0.424, 0.509 V     0.073, 0.072 V     0.072 V
================================== =================== ================== ================== =========

Figures are coupling share and glitch with the holding driver. On ``net6976`` 56 neighbours in clk (142.8 fF) are
covered, with at least 0.163 ns to setup and 0.001 ns to hold, and 31.2 fF of neighbours in clk and 1.7 fF of
clk tree stay near the edge. Its own slack is +2.843 ns with coupling doubled (slow) and +0.480 ns with it removed
(fast). From the summary:

.. code-block:: text

   net6976      u_band2/rst_n u_band3/rst_n    sampled in clk; endpoints: sampled in clk 2
     every neighbour: share 0.424, glitch 0.509 V (holding 728 ohm, largest neighbour net6183 7.08 fF)
     neighbours near the edge: share 0.073, glitch 0.072 V; judged 0.072 V
   nets that break it: 1
     net7258   glitch   ports u_band0/rst_n u_band1/rst_n, acts without a clock, slew 0.656 ns, share 0.452, glitch 0.543 V

The window model decides much. With a guard added at both ends of every window (``--window-guard``):

============ ============================ =====================================
Guard (ns)   ``net6976``, near the edge   Sampled nets above 0.24 V (of 331)
============ ============================ =====================================
0            0.072 V                      0
0.1          0.164 V                      4
0.25         0.230 V                      147
0.5          0.242 V                      195
============ ============================ =====================================

``net6976`` passes up to a guard of about 0.4 ns. The data nets into the partitions pass only without a guard,
because their neighbours are launched on the same edge and switch within a few tenths of a nanosecond of their
loads' hold requirement.

Flat timing of the reset path
-----------------------------

Flat timing reads both netlists and the partition's SPEF under each instance, with the top's constraints only, so
the path from ``u_core_reset.rst_n_sync`` to each ``u_band``\ b\ ``/u_reset.meta`` is a clk path with both checks.
Slack in ns:

========== =========== =========== =========== =========== ============= ============
Partition  Setup, slow Setup, slow Hold, fast  Hold, fast  Setup, slow   Hold, fast
           coupling x2 coupling x0 coupling x2 coupling x0 nominal       nominal
========== =========== =========== =========== =========== ============= ============
u_band0    +1.970      +3.356      +1.228      +0.806      +2.637        +1.024
u_band1    +1.894      +3.303      +1.275      +0.834      +2.575        +1.063
u_band2    +2.901      +4.292      +0.897      +0.485      +3.568        +0.696
u_band3    +2.843      +4.291      +0.938      +0.480      +3.541        +0.713
========== =========== =========== =========== =========== ============= ============

Every path starts at ``u_core_reset.rst_n_sync$_DFF_P_/Q`` and ends at ``u_reset.meta$_DFF_P_/D`` in clk. The
other figures of ``make flat-timing`` are those of the README (func setup +0.494 ns slow, hold +0.079 ns fast, across
the partition edge +2.267 and +0.175 ns). With every coupling doubled at the slow corner, 52 endpoints inside the top
miss setup, worst -0.473 ns (``u_config_bridge.band[1]`` to ``u_config_bridge.completion``), while every path across
the partition edge keeps +0.748 ns. The target does not fail on that, since it judges the crossing, the trees and the
resets only.

Result
------

``net6976`` meets the rule as a clk net, and ``top_reset_glitch`` in ``signoff/pending`` is kept for ``net7258``
alone, with these figures. That net stays judged with every neighbour because of its one top register clear, not
because of the partitions. Giving that clear another branch of the reset tree would leave the net sampled in clk
only (0.041 V), which is a layout change not made here. The probe ``make crosstalk-report-probe`` now also stops the
report on a neighbour table and on a load table cut in half (``has no row for 1308 listed neighbours``, ``net
net10215 has no row in the load table``), beside the cut SPEF.

Not judged: shift mode, the top's own reset tree into its registers (only nets into or over the partitions are in
the report), the partitions' inner nets past their port buffers, and clock nets as victims.
