include = ["signoff/hengelo_bf_eco_setup.toml"]

# DECKS
# As the release top: the kit's extra rules are left out of the routine run.
[decks]
extra_rules = false
