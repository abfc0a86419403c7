# Takes one flip-flop off VDD
# expect: supplies connected
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        odb::dbITerm_disconnect [$inst findITerm VDD]
        break
    }
}
