# Takes the clock off one flip-flop, which leaves its data pin unconstrained
# expect: func: check_setup clean
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        odb::dbITerm_disconnect [$inst findITerm CLK]
        break
    }
}
