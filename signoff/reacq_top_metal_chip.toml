include = "signoff/reacq_top_metal.toml"
name = "reacq_top_metal_chip"

# The 1.5 top in the chip's context, run for drc alone on the top's filled
# GDS. Every density rule must pass here, the global minima included.
[decks]
density = true
