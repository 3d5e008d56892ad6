# A standard cell is moved into the keep-out below the even snapshot SRAM.
set macro [layout_inst [get_cells u_snapshot_even/u_macro]]
set cell [layout_inst [lindex [get_cells -filter "ref_name == sg13g2_nand2_1" *] 0]]
set box [$macro getBBox]
$cell setLocation [expr {[$box xMin] + 100000}] [expr {[$box yMin] - 5000}]
