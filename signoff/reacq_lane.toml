include = "signoff/reacq_lane.limits.toml"
design = "designs/reacq_lane.json"

[files]
synth = "build/reacq_lane/synth.v"
def = "build/reacq_lane/final.def"
gds = "build/reacq_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/reacq_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reacq_lane.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
