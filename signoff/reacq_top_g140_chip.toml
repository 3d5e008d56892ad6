include = "signoff/reacq_top_g140.toml"
name = "reacq_top_g140_chip"

# The grade's top in the chip's context, run for drc alone on the top's filled
# GDS. Every density rule must pass here, the global minima included.
[decks]
density = true
