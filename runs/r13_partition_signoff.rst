r13 and r16: partition sign-off at LANES = 3
============================================

``signoff run signoff/band_beamformer.toml -j 10 --record`` on the layout of commit b70e66d (RTL frozen at
9c1dff7) gave SIGNOFF PASS, 28 checks passed (r13). The top's layer values then changed, which regenerated the
shared platform and rebuilt the partition: its routed DEF came out identical, but the new GDS stream has another
hash, so the top's LVS no longer found the partition signed off. Run r16 repeated the whole sign-off on the rebuilt
layout (commit 3626648, with the top bench's new runs) and gave SIGNOFF PASS with the same figures. They are
recorded in ``runs/signoff.csv``, and ``runs/r16_band_signoff_excerpt.txt`` holds the report's check lines.

===================================== ================== ==================
Figure                                r10 (LANES = 6)    r13 (LANES = 3)
===================================== ================== ==================
cells synthesized                     42,985             26,524 (25,997 logic)
cells placed, fill excluded           not recorded       30,022 and 3 SRAMs
die                                   1,638.72 x 888.30  1,434.24 x 718.20 um (1.030 mm2)
core, aspect                          1.84:1             1,424.64 x 710.64 um (1.012 mm2), 2.00:1
utilization                           62.6%              62.0%
setup, func slow                      +0.423 ns          +0.451 ns
hold, func fast                       +0.077 ns          +0.082 ns
setup, shift slow                     +14.609 ns         +14.541 ns
clock arrival, slow; skew             not recorded       1.356 ns; 92 ps
global route overflow                 0                  0
router and kit DRC                    0, 0               0, 0
static IR drop                        0.12%              0.107% (1.28 mV, limit 2%)
power on the workload                 62.3 mW            37.1 mW
coverage, lines and branches          99.6%, 97.3%       99.6%, 99.3%
mutants, all and control              26 of 30, 19 of 20 29 of 30, 20 of 20
===================================== ================== ==================

The worst hold endpoints at the fast corner are the shading table's read registers and scan links inside
``band_input`` (+0.082 ns). The SRAMs' data inputs, which read -0.011 ns before the flow took 0.2 ns of hold
uncertainty at their clock pins, now have more than 0.2 ns.

The surviving mutant is ``u_input.element_valid`` never reset (``rtl/band_input.sv``). The clock stays open in reset
and clears it at the next edge; in that cycle the SRAM enable is already low, so no write lands, and its other
reader is held in reset. No test at the ports or at the macro pins can show it.

Not run in this record: the project's own checks, which are in ``runs/r14_top_signoff.rst``.
