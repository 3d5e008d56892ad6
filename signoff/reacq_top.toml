include = "signoff/reacq_top.limits.toml"
design = "designs/reacq_top.json"

[files]
synth = "build/reacq_top/synth.v"
def = "build/reacq_top/final.def"
gds = "build/reacq_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/reacq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reacq_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "reacq_lane"
lef = "build/reacq_lane/abstract/reacq_lane.lef"
gds = "build/reacq_lane/final.gds"
lib = { slow = "build/reacq_lane/abstract/reacq_lane_slow.lib", typical = "build/reacq_lane/abstract/reacq_lane_typ.lib", fast = "build/reacq_lane/abstract/reacq_lane_fast.lib" }
