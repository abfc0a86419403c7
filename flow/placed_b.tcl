# Revision B, after global placement: the sample register's cells, which
# flow/placement_b.tcl fixed beside the input pins, are freed
# again, so that repair and legalization may move them, and then the scan
# chains are stitched as in every other layout.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_sample_in*" [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr freed
    }
}
if {$freed == 0} {
    error "placed_b: no fixed cell of u_sample_in found"
}
puts "placed_b: $freed cells of u_sample_in freed"
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
