# Scan flip-flops
# Every flip-flop becomes its scan twin, with the scan enable on scan_en. The
# scan data pins stay open until global placement, when the chains are
# stitched by location. We swap in odb rather than with OpenROAD's
# scan_replace, which crashes on IHP once the power grid exists, and before
# the grid all the same. swapMaster refuses a master with more pins, so each
# flip-flop is rebuilt under its own name.
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] "${name}_scan_twin"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            odb::dbITerm_connect [$twin findITerm [[$iterm getMTerm] getName]] $net
        }
    }
    odb::dbITerm_connect [$twin findITerm SCE] $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* [$master getName]] && ![string match *gcp* [$master getName]]} {
        puts "not scanned: [$inst getName] ([$master getName])"
        incr plain
    }
}
if {$plain} {
    utl::error FLW 920 "$plain flip-flops have no scan twin"
}
utl::info FLW 921 "$swapped flip-flops swapped to scan flip-flops"
