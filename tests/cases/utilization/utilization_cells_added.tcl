# 500 scan flip-flops of drive 2 are added near the north-west corner of the
# core, in the strip at the top, about 33,000 um2 more cells.
set master [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set core [$block getCoreArea]
for {set index 0} {$index < 500} {incr index} {
    set inst [odb::dbInst_create $block $master case_added_$index]
    $inst setLocation [expr {[$core xMin] + 100000}] [expr {[$core yMax] - 100000}]
    $inst setPlacementStatus PLACED
}
