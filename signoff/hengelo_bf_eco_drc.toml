include = ["signoff/hengelo_bf_eco_setup.toml"]

# DECKS
# One run of the kit's extra rules and density rules on the ECO layout, apart from the
# routine sign-off.
[decks]
extra_rules = true
density = true
