include = "signoff/reacq_top_repair.toml"
name = "reacq_top_repair_chip"

# The top in the chip's context, run for drc alone on the top's filled
# GDS. Every density rule must pass here, the global minima included.
[decks]
density = true
