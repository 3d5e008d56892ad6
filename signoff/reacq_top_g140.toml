include = "signoff/reacq_top_g140.limits.toml"
design = "build/g140/grade/designs/reacq_top.json"

# The top is built on the routed lane's views; an early check of the top's
# netlist may name the placed lane's trial abstract with -D lane_views=...
[vars]
lane_views = "build/g140/spares/reacq_lane/views"
lane_report = "build/g140/signoff/reacq_lane_g140/report.json"

# The 140 MHz grade: the top laid out at 140 MHz from the grade's RTL, with
# the repairs of release 2.1, on the grade lane's views and GDS, with spare
# cells and decaps in its fill places.
[files]
synth = "build/g140/reacq_top/synth.v"
def = "build/g140/spares/reacq_top/final.def"
gds = "build/g140/spares/reacq_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/g140/reacq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g140/reacq_top.shift.sdc"]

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
lef = "$lane_views/reacq_lane.lef"
gds = "build/g140/spares/reacq_lane/final.gds"
lib = { slow = "$lane_views/reacq_lane_slow.lib", typical = "$lane_views/reacq_lane_typ.lib", fast = "$lane_views/reacq_lane_fast.lib" }
report = "$lane_report"

# Scan flip-flops are swapped in after the floorplan and the top's own chains
# (ports 16 to 18) stitched after a first placement, so the netlists are
# compared with the scan enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the router's session swaps in the scan flip-flops and stitches the top's chains after synthesis"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the register file is decoded by 32-bit word, so the two byte-address bits are not read"

# CLOCK CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_reset.u_release.sync_stage"]
reason = "core reset port, asserted asynchronously and released through the top's core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_clock_reset.u_ctl_reset.u_release.sync_stage"]
reason = "ctl reset port, asserted asynchronously and released through the top's ctl reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_lane*.core_rst_n"]
reason = "each lane releases the core reset through its own core_clk reset synchronizer, which the lane's own sign-off checks"

[[crossing]]
scheme = "other"
from = ["lane*_rst_n"]
to = ["u_lane*.lane_rst_n"]
reason = "each lane releases its lane reset through its own lane clock reset synchronizer, which the lane's own sign-off checks"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_satellite_ram.u_macro.A_MEN", "u_satellite_ram.u_macro.A_REN", "u_satellite_ram.u_macro.A_WEN"]
reason = "the core reset port stops the satellite memory at once, so that an aiding write in the cycle of its fall is lost as the specification requires; a fall inside the memory's setup window of a writing edge can leave that word undefined, which stands open as a reset-domain crossing point"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "the lanes' chains are read only in shift mode; in functional mode scan_en is low and the tester holds scan_in steady"

# The kit's extra rules over the whole block need four KLayout processes of
# 14 to 20 GB each, more than the machine's 48 GB; they are left out here as
# at a release over 10,000 cells, and run on each lane at its own level.
# The density deck is left off, as for any block: its global minima are chip
# rules, which the chip's own area makes up. The block's 800 um windows are
# judged on the same filled GDS by signoff/reacq_top_chip.toml.
[decks]
extra_rules = false

# SPARE CELLS AND DECAPS
# Spare cell groups and decaps go into clean fill places of the routed top,
# in the north strip and the west margin, and no placed cell moves. The
# 38 groups of sixteen cells add 608 cells, and their 38 tie nets are routed.
# The router may move other nets of the strip to reach the groups: the
# insertion reported 10, so at most 48 nets are rerouted. The spare
# flip-flops' clock pins are on their group's tie net, so they join no tree,
# but the check counts every added flip-flop as a change of the clock tree;
# they are named under except.
[frozen]
start = "build/g140/reacq_top/finish.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_g*_flop_*"]
reason = "spare cells and decaps in the fill places of the routed top; the spare flip-flops are clocked by their group's tie-low net and join no clock tree"
[[goal]]
figure = "cells_added"
min = 608
max = 608

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 38
max = 48
