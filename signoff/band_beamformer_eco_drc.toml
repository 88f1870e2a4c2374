include = ["signoff/band_beamformer_eco.toml"]

# DECKS
# One run of the kit's extra rules and density rules on the ECO layout, apart from the
# routine sign-off.
[decks]
extra_rules = true
density = true
