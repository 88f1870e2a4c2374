include = ["signoff/hengelo_bf.limits.toml", "signoff/hengelo_bf_common.toml"]
design = "designs/hengelo_bf.json"

[files]
synth = "build/hengelo_bf/synth/hengelo_bf.v"
def = "build/hengelo_bf/results/ihp-sg13g2/hengelo_bf/base/6_final.def"
gds = "build/hengelo_bf/results/ihp-sg13g2/hengelo_bf/base/6_final.gds"

[[macro]]
name = "band_beamformer"
lef = "build/band_beamformer/handoff/band_beamformer.lef"
gds = "build/band_beamformer/results/ihp-sg13g2/band_beamformer/base/6_final.gds"
lib = { slow = "build/band_beamformer/handoff/band_beamformer_slow.lib", fast = "build/band_beamformer/handoff/band_beamformer_fast.lib", typical = "build/band_beamformer/handoff/band_beamformer_typ.lib" }
report = "build/signoff/band_beamformer/report.json"

# The clock gates' idle check binds a monitor into every clock_gate, which the
# sign-off bench may not do, so it runs here alone.
[[extra_bench]]
top = "hengelo_bf_tb"
files = ["tb/hengelo_bf_ref_pkg.sv", "tb/clock_gate_monitor.sv", "tb/clock_gate_bind.sv", "tb/hengelo_bf_tb.sv"]
plusargs = ["+test=drain +seed=3 +gates"]
