# The top's TopMetal1 pairs run on through the corridor over the channels, at
# their own pitch, as they would without the blockage that holds them off.
set case_layer [[ord::get_db_tech] findLayer TopMetal1]
set case_net [$block findNet VSS]
set case_wire [odb::dbSWire_create $case_net ROUTED]
set case_low [expr {round(($topmetal1_offset + $topmetal1_pitch * ceil(($corridor_low - $topmetal1_offset) / $topmetal1_pitch)) * $dbu)}]
set case_width [expr {round($topmetal1_width * $dbu)}]
for {set x $case_low} {$x < round($corridor_high * $dbu) - $case_width} {incr x [expr {round($topmetal1_pitch * $dbu)}]} {
    foreach lane $lanes {
        set top [[$lane getBBox] yMax]
        odb::dbSBox_create $case_wire $case_layer $x $top [expr {$x + $case_width}] [expr {$top + round(10 * $dbu)}] STRIPE
    }
}
