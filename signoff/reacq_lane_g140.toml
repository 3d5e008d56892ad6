include = "signoff/reacq_lane_g140.limits.toml"
design = "build/g140/grade/designs/reacq_lane.json"

# Release 2.0: the lane laid out at 140 MHz from the grade's RTL, with spare
# cells and decaps in the fill places of its routed database.
[files]
synth = "build/g140/reacq_lane/synth.v"
def = "build/g140/spares/reacq_lane/final.def"
gds = "build/g140/spares/reacq_lane/final.gds"

# Density is judged on the top, the unit that is handed off. The lane's GDS
# is filled on Metal1 to Metal5, its own routing layers. Its TopMetal1 and
# TopMetal2 are filled only in the top's merged GDS, around the top's wires
# and straps over the lane, since fill that the top's router cannot see would
# short them, so the lane alone cannot meet the top metals' minimum density.
[decks]
density = false

[[mode]]
name = "func"
sdc = ["constraints/g140/reacq_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g140/reacq_lane.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Port budgets of the partition. The lane's data pins keep the front-end's
# window; every core-domain pin is registered next to it on both levels, and
# the top's wire and register take 4.5 ns of the core period on inputs and
# 4.0 ns on outputs, as the 1.5 flat paths divide it.
[[timing.port]]
name = "lane_i"
modes = ["func"]
input_ns = [3.0, 14.0]
against = "pin"

[[timing.port]]
name = "lane_q"
modes = ["func"]
input_ns = [3.0, 14.0]
against = "pin"

[[timing.port]]
name = "lane_frame"
modes = ["func"]
input_ns = [3.0, 14.0]
against = "pin"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 15

# The lane is tested inside the top's bench, whose own SRAMs need their
# models here too.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan flip-flops are swapped in after the floorplan and stitched after a
# first placement, so the netlists are compared with the scan enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the router's session swaps in the scan flip-flops and stitches the chains after synthesis"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.overflow", "u_capture.write_gray", "u_capture.write_run", "u_elastic.read_gray", "u_elastic.read_run"]
reason = "Gray pointers of the elastic buffer, its run flags and its overflow flag, each through a two-stage sync_cell; every level of the overflow flag lasts at least one lane period, over three core periods"

[[crossing]]
scheme = "qualified"
from = ["u_capture.words"]
reason = "elastic buffer words, read in core_clk only below the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
to = ["u_lane_reset.u_release.sync_stage"]
reason = "lane reset port, asserted asynchronously and released through the lane clock's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_release.sync_stage"]
reason = "core reset port, asserted asynchronously and released through the core clock's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.u_release.sync_stage[1]"]
reason = "the core reset clears the write side of the elastic buffer through its own synchronizer in the lane clock"

# SPARE CELLS AND DECAPS
# Spare cell groups and decaps go into clean fill places of the routed lane,
# as at release 1.4. Only the groups' tie nets are routed and no placed cell
# moves. The spare flip-flops' clock pins are on their group's tie net, so
# they join no tree, but the check counts every added flip-flop as a change
# of the clock tree; they are named under except.
[frozen]
start = "build/g140/reacq_lane/finish.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_g*_flop_*"]
reason = "spare cells and decaps in the fill places of the grade's routed lane; the spare flip-flops are clocked by their group's tie-low net and join no clock tree"
[[goal]]
figure = "cells_added"
min = 496
max = 496

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 31
max = 31
