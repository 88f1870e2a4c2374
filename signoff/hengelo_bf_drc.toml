include = ["signoff/hengelo_bf_setup.toml"]

# DECKS
# One run of the kit's extra rules and density rules on the final top layout, apart
# from the routine sign-off, which leaves them out above 10,000 cells.
[decks]
extra_rules = true
density = true
