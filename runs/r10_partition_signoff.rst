r10: partition signed off on the frozen RTL
===========================================

Commit 3f448f3: RTL of the freeze (280c77f), the partition flow that keeps its
port nets out of hold repair (cb7ac3a) and the partition bench with its
range-bin and reset-entry checks. The whole run gave SIGNOFF PASS with 28
checks passed and 5 not applicable (frozen, rebuilt, levels, goals, faults);
``--record`` wrote its 19 figures. The report's lines are in
``r10_band_signoff_excerpt.txt``.

Two earlier whole runs failed:

- On the layout of 715b330, gatesim failed all 20 runs at time 0. The
  gate-level runs start the top's RTL from random states, which armed the SRAM
  wrappers' new assertion before the clock had moved (fixed in 280c77f).
  record failed too, since the figures had moved against run r07 (8 excepted
  endpoints against 12, wire length 2.6% shorter). DRC, LVS, IR and the rest
  passed.
- On cb7ac3a the run passed (28 checks) with the partition bench before its
  reset-entry read, which catches the mutant that never resets cfg_rvalid. It
  was run again on 3f448f3.

===================================== ============== ==============
Figure                                r07            r10
===================================== ============== ==============
synthesized cells                     42,648         42,985
setup slack, func, slow               +0.365 ns      +0.423 ns
hold slack, func, fast                +0.067 ns      +0.077 ns
setup slack, shift, slow              (pass)         +14.609 ns
utilization                           62.7%          62.6%
router and kit DRC                    0              0
IR drop                               (pass)         0.12% (1.4 mV)
power on the workload                 63.3 mW        62.3 mW
coverage, lines and branches          (pass)         99.6%, 97.3%
mutants, all and control              (pass)         26 of 30, 19 of 20
===================================== ============== ==============

The project's own checks on the same layout: floorplan check pass (62.6%,
weakest drive off the ports), scan shift through 4 chains, equivalence with
the RTL, RC correlation within 4.6% (Metal4), and stage margins from global
route to sign-off within 0.102 ns over the 100 worst endpoints of each check
and corner (estimates from the extraction rules). Placed setup slack at the
slow corner is +0.372 ns.

Mutant survivors in the partition's draw, none of which a test at the ports
can show:

- element_valid never reset (band_input): with the clock running through the
  reset, it is flushed to 0 on the second reset edge, while the SRAM enable is
  already low, and a stale write to slot 0 is overwritten before it is read.
- chain_shift never reset (kernel_feed): its readers are the lanes' clock-gate
  enables and shift_pending, which are open or cleared in reset, and it takes 0
  on the second reset edge.
- shift_pending inverted and product_valid stuck at 1 (cmac_lane): both only
  keep the lane clock running between range bins, moving state that is
  reloaded before it is read. They change power alone.
- sum_last never reset (cmac_lane): one extra hold capture of a finished sum in
  the first reset cycle, which the detector never reads before the next real
  sum_last reloads it.

Each was applied by hand to a copy of the RTL, and the partition bench passed
on each, as the reasons predict.
