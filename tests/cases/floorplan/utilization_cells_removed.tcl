# A quarter of the standard cells are taken out.
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [incr count] % 4 == 0} {
        odb::dbInst_destroy $inst
    }
}
