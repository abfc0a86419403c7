# Wire parasitics for the flow's estimates
# The layer capacitances come from our own extraction: the least-squares fit
# that make wire-rc prints, of each signal net's extracted wire capacitance
# against its routed length on each layer (run 016, on run 014's routed
# revision B before the ECO, 93,250 nets; extracted over fitted has a median
# of 0.97 to 1.04 in every size class). The platform's file gives Metal5 0.086
# fF/um against 0.190 fF/um extracted, so the repair after global routing read
# the long nets, which run on Metal5, at about 0.7 of their capacitance and
# left weak drivers on them. Sign-off scales extracted capacitance by 1.12 at
# the slow corner and by 0.88 at the fast one, and the estimates are scaled
# the same way. Resistances and the placement estimate stay the platform's.
source $::env(PLATFORM_DIR)/setRC.tcl

foreach {layer resistance capacitance} {
    Metal2 2.53519E-03 1.466E-04
    Metal3 1.54329E-03 1.672E-04
    Metal4 6.31424E-04 1.673E-04
    Metal5 6.84051E-04 1.897E-04
} {
    foreach {corner scale} {slow 1.12 fast 0.88} {
        # A session with one corner loaded, such as a timing view's, skips the other
        if {[sta::find_scene $corner] eq "NULL"} continue
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * $scale}]
    }
}
