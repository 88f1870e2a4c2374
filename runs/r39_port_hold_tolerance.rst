r39: 0.2 ns of hold tolerance at every port of the top
======================================================

On the release layout (run r21) ``smp_valid`` had +0.090 ns of hold at the fast corner, so the chip's register that
drives it had to be clocked within 0.090 ns of the top's reference register. We now give every timed port's hold
budget 0.2 ns below the nominal 0.0 ns (``set port_hold_min -0.2`` in ``constraints/hengelo_bf.sdc``, commit
14b2570), in the sample, pixel, APB and scan sections alike. The resets keep their own constraints. The layout flow
reads the same constraints, so hold repair after the tree builds the tolerance in, and a hold slack of zero or more
at sign-off means at least 0.2 ns of skew tolerance at each port.

The locked port limits (``signoff/hengelo_bf.limits.toml``) read ``input_ns`` and ``output_ns`` as [min, max], with
the constraints' ``-min`` at most the first value. Every first value is 0.0, so the new -0.2 ns tightens each budget
and loosens none. The ``-max`` values did not change. The project's own entries for shift and for the scan ports
(``signoff/hengelo_bf_setup.toml``) now read -0.2 ns as their first value, so that sign-off holds the tolerance there
itself: ``--only sdc`` passes, and fails with a first value of -0.3 ns for ``smp_*`` in shift. An entry tighter than
the locked limits for the functional ports in func does not bind (the first matching entry does, and the locked file
comes first), so in func the -0.2 ns stands in the constraints alone.

We rebuilt the top from the partition views of run r19 with ``make hengelo-handoff`` on two cores (13 minutes) and
ran ``signoff run signoff/hengelo_bf.toml --only slack`` on it (``build/signoff/ports``). As a control, the same
rebuild from the release constraints, also on two cores, gave a final DEF equal to that of run r21, so every
difference below comes from the constraints. The same slack check on the control gave r21's figures exactly.

Port hold and setup
-------------------

Worst slack by port group in sign-off (``timing/MODE/CORNER/sta.tsv``), hold at the fast corner and setup at the
slow corner, functional ports in func and scan ports in shift. Tolerance is the fast-corner hold slack against a 0.0 ns budget, which for r39 is the slack plus 0.2 ns.

========================= ========= ========= ========== ========== ========== ================
Ports                     Hold, r21 Hold, r39 Tolerance, Setup, r21 Setup, r39 Worst hold port,
                                              r39                              r39
========================= ========= ========= ========== ========== ========== ================
``smp_*`` (in)            +0.090    +0.144    0.344      +2.436     +1.804     ``smp_valid``
``pix_*`` (out)           +0.272    +0.156    0.356      +1.724     +1.675     ``pix_data[15]``
APB inputs                +0.154    +0.193    0.393      +8.171     +6.660     ``paddr[9]``
APB outputs               +0.184    +0.166    0.366      +10.642    +9.869     ``prdata[8]``
``scan_in`` except bit 3  +0.114    +0.027    0.227      +28.869    +29.259    ``scan_in[16]``
``scan_out`` except bit 3 +0.338    +0.213    0.413      +29.358    +29.332    ``scan_out[0]``
``scan_in[3]``            +0.258    +0.177    0.377      +30.763    +30.441    ``scan_in[3]``
``scan_out[3]``           +0.168    +0.227    0.427      +31.173    +30.482    ``scan_out[3]``
========================= ========= ========= ========== ========== ========== ================

Every port keeps at least 0.227 ns (``scan_in[16]`` into ``u_band3``), against 0.090 ns before. ``make port-hold``
lists every port in both modes at both corners with the router's timer on the hand-off SPEF of each corner
(``scripts/port_hold.tcl``, ``scripts/port_hold.py``). It passes on r39 with the same least tolerance, 0.227 ns at
``scan_in[16]``, and fails on r21, where 49 ports in each mode have less than 0.2 ns at the fast corner. It reads
the input groups within 0.002 ns of sign-off and the output groups 0.02 to 0.07 ns lower, on the safe side, since
the two timers take the reference register's clock differently (run r30). ``make port-hold-probe`` shows that a
missing layout, a report cut short and an unreadable path line each stop it. Both listings are in
``runs/r39_port_hold.txt``.

Sign-off figures (``--only slack``):

======================= =========== ===========
Figure                  r21         r39
======================= =========== ===========
setup slack, func, slow +0.578      +0.458
hold slack, fast        +0.090      +0.027
hold slack, slow        +0.394      +0.352
hold cells (``hold*``)  465         593
hold cell area          5,249 um2   7,183 um2
standard cell area      700,698 um2 691,043 um2
======================= =========== ===========

Cost
----

- Hold cells: hold repair after the tree inserted 588 cells (463 before) and resized 25, and the final layout holds
  128 more hold cells, 1,934 um2 or 0.3% of the strip's cells. Most of them are delay cells on the APB and sample
  inputs and on the outputs.
- Setup at the ports: the inputs pay for their delay cells at the slow corner, ``smp_*`` 0.632 ns and the APB
  inputs 1.511 ns, and the APB outputs 0.773 ns. The pixel outputs lost 0.049 ns. Every group keeps over 1.6 ns.
- Setup inside the top: the worst path moved to ``u_compounder.clamp_left`` to
  ``gen_band[1].u_statistics.sum_5[18]`` at +0.458 ns (+0.578 ns before). The layouts part at placement, where the
  repair reads the constraints (2,221 buffers against 2,230), so this is a different layout rather than a cost on
  that path.
- Total standard cell area fell by 9,655 um2, since the repair at global route upsized 2,073 cells in r21 and none
  here.

Other checks on the r39 layout
------------------------------

- ``make flat-timing``: fast-corner hold +0.018 ns, from ``scan_in[16]`` into ``u_band3``'s shading buffer (0.218 ns
  of tolerance in flat timing), func setup +0.489 ns at the slow corner.
- ``make hengelo-correlation``: within 3.35% on every layer (Metal3 capacitance the largest).
- ``make hengelo-check``: utilization 61.7% of the strip, the four chains as before, passages within 50%.
- Global route without overflow, router DRC and antenna reports empty.

Not run on this layout: the whole sign-off (DRC, LVS, IR drop, crosstalk, views, equivalence and scan shift among
it), ``make check-views-timing`` and the crosstalk report. The partition is unchanged. ``scan_in[16]`` keeps only
27 ps of hold beyond the 0.2 ns at sign-off and 18 ps in flat timing, which the next layout should watch.
