include = "signoff/reacq_top.toml"
name = "reacq_top_chip"

# The top in the chip's context, run for drc alone on the top's filled GDS.
# The density deck's global minima are chip rules, which may be listed open
# with the block's figures; every 800 um window rule must pass here.
[decks]
density = true
