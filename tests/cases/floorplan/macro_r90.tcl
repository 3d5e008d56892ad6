# One SRAM is turned by 90 degrees in the layout.
set macro [layout_inst [get_cells *u_power_ram/u_macro]]
$macro setPlacementStatus PLACED
$macro setOrient R90
