# Adds 20,000 fill cells to revision A's final database, which must leave its
# figure as it was
# expect: pass
set block [dict get $blocks a final]
set master [[$block getDataBase] findMaster sg13g2_fill_2]
for {set i 0} {$i < 20000} {incr i} {
    odb::dbInst_create $block $master extra_fill_$i
}
