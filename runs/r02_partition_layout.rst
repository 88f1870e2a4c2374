r02: first routed partition
===========================

The partition went from RTL to a routed layout in about 1.5 minutes of flow
time on 6 threads, with the outline derived in r01 (core 1,629.12 x 880.74 um).

===================== ============== ============= ============== =============
Stage                 Slow setup     Slow hold     Fast setup     Fast hold
===================== ============== ============= ============== =============
placement             +0.345         -0.570        +1.955         -0.245
clock tree            +0.174         +0.299        +1.895         +0.072
global route          +0.398         +0.274        +1.626         +0.088
routed                +0.458         +0.209        +1.627         +0.060
===================== ============== ============= ============== =============

Hold misses at placement are from before the tree and hold repair. Global
route had no overflow, and the router ended with no violation after 5
iterations (337 markers in the first).

Clock tree. With no skew bound the tree builder spent 800 ps of skew on
timing, which breaks sign-off's port-register rule (3% of the period with
macros). A bound of 200 ps gave 129 ps, with a latency of 1.40 to 1.52 ns at
the slow corner.

Lane order. Regions that held each lane's registers to a strip west to east
made legalization fail, because only registers carry lane names in the flat
netlist and the rest of the logic had too little room. The placer is left to
order the lanes. Timing met without it.

A scratch sign-off run on this layout passed slack (setup +0.453 ns, hold
+0.069 ns), clocks, electrical, sdc, constrained, exceptions, parasitics,
corners, placement, macros, grid, routing, antenna, drc and lvs. Function,
power and IR drop were not run then. The correlation script gave per-layer R
and C within 3.4% on Metal2 to Metal5, and stage margins within 0.153 ns.
