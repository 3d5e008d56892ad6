# A TopMetal1 supply strap is drawn through the middle of the corridor.
set net [$block findNet VDD]
set swire [lindex [$net getSWires] 0]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
odb::dbSBox_create $swire $layer [expr {$middle - 3000}] 10000 [expr {$middle + 3000}] 200000 STRIPE
