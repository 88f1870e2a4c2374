include = ["signoff/hengelo_bf.limits.toml", "signoff/hengelo_bf_common.toml"]
name = "hengelo_bf-eco"
design = "designs/hengelo_bf_eco.json"

# CI reads the routed layout before fill (layout = "5_route"), and every other run the
# final one.
[vars]
layout = "6_final"

# RELEASE 1.4 ECO
# The top's own netlist and layout are release 1.3's. Its GDS is merged again with the
# ECO partition, which it reads through that partition's abstract, views and report.
[files]
synth = "build/hengelo_bf/synth/hengelo_bf.v"
def = "build/hengelo_bf/results/ihp-sg13g2/hengelo_bf/eco/$layout.def"
gds = "build/hengelo_bf/results/ihp-sg13g2/hengelo_bf/eco/6_final.gds"

[[macro]]
name = "band_beamformer"
lef = "build/eco/band_beamformer/handoff/band_beamformer.lef"
gds = "build/band_beamformer/results/ihp-sg13g2/band_beamformer/eco/6_final.gds"
lib = { slow = "build/eco/band_beamformer/handoff/band_beamformer_slow.lib", fast = "build/eco/band_beamformer/handoff/band_beamformer_fast.lib", typical = "build/eco/band_beamformer/handoff/band_beamformer_typ.lib" }
report = "build/signoff/band_beamformer-eco/report.json"

# Nothing of the top's own layout changes. Sign-off refuses a start that is the final
# layout itself, and the top's final DEF is release 1.3's byte for byte, so the start is
# release 1.3's routed top before fill (written from its 5_route.odb by make eco-top-gds).
[frozen]
start = "build/hengelo_bf/results/ihp-sg13g2/hengelo_bf/eco/5_route.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The start has no fill and the final layout has release 1.3's, which sign-off counts as
# one net routed again.
[[goal]]
figure = "nets_rerouted"
max = 1

# The clock gates' idle check, from the patched bench.
[[extra_bench]]
top = "hengelo_bf_tb"
files = ["build/eco/sources/tb/hengelo_bf_ref_pkg.sv", "build/eco/sources/tb/clock_gate_monitor.sv",
         "build/eco/sources/tb/clock_gate_bind.sv", "build/eco/sources/tb/hengelo_bf_tb.sv"]
plusargs = ["+test=drain +seed=3 +gates"]
