include = "signoff/reacq_top_spares.toml"
name = "reacq_top_spares_chip"

# The 1.4 top in the chip's context, run for drc alone on the top's filled
# GDS. Every density rule must pass here, the global minima included.
[decks]
density = true
