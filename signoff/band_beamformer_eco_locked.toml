include = ["signoff/band_beamformer.limits.toml", "signoff/band_beamformer_common.toml"]
name = "band_beamformer-eco-locked"
design = "designs/band_beamformer_eco_locked.json"

# The release 1.3 bench, unchanged, on the release 1.4 ECO: its RTL, the patched RTL's
# synthesis and the ECO layout's netlist.
[files]
synth = "build/eco/band_beamformer/synth/band_beamformer.v"
def = "build/band_beamformer/results/ihp-sg13g2/band_beamformer/eco/6_final.def"
gds = "build/band_beamformer/results/ihp-sg13g2/band_beamformer/eco/6_final.gds"
