r03: first routed top level
===========================

The top was laid out on the partition's abstract and timing views, with the
outline derived from the abstract and the top's first synthesis (die 3,446.88 x
2,302.02 um, strip 419.58 um tall).

TopMetal1 over the partitions. With the partition abstract as first written,
which obstructs every layer up to TopMetal1 over the whole partition, the
first global route overflowed by 4,222 tracks. The middle channel (39.84 um)
carries 57 to 64 nets along its length but 114 beside the lower row's beam
and sample pins, which is 70% of its vertical tracks against the plan's half.
The partition has nothing on TopMetal1 but its supply straps, which stay in the
abstract as pins, so the abstract now drops its TopMetal1 obstruction and about
100 top nets cross the lower partitions on TopMetal1 between the straps.

Antennas. A scratch sign-off run found two to three antenna faults on nets
that fan out to all four partitions, which the router's own check missed,
because the abstract carries no antenna values. A diode now sits at every
partition input (264).

===================== ================== ==================
Figure                First full route   After the RTL fixes of r04
===================== ================== ==================
global-route overflow 1 track            4 tracks on 4 edges
router violations     0                  0
setup, slow (flow)    +0.566 ns          +0.682 ns
hold (flow)           +0.044 ns          +0.067 ns
===================== ================== ==================

Sign-off's timing and layout groups on the first full route passed: setup
+0.921 ns, hold +0.094 ns, 48 slack items, grid, antenna, routing, macros,
electrical, clocks, sdc, constrained and exceptions. DRC, LVS, power and IR
drop were not run on it.

Line-buffer supplies. The line buffers are reached by the block's TopMetal2
straps at a 20 um pitch through stacked vias in a macro grid, which gives each
line buffer at least one VDD, three VDDARRAY and five VSS straps. Design review
R8 asked for at least two of each net, so VDD has one fewer than asked; the
grid check passes.
