include = ["signoff/hengelo_bf_setup.toml"]

# DECKS
# The kit's extra rules run on one core and took over an hour on a die of this
# size. They are left out, as a release run leaves them out above 10,000 cells;
# the partition's own runs check them on its layout.
[decks]
extra_rules = false
