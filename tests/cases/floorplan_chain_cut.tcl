# Disconnects the scan data pin of one flip-flop, which cuts its chain
# expect: eight chains, clocks apart
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        odb::dbITerm_disconnect [$inst findITerm SCD]
        break
    }
}
