# Global routing of revision B's release 1.1
# Revision B's own settings, then Metal4 without reserve. With the sample
# register beside its pins and the density held at the west channel's mouth,
# run 021's first global route still overflowed by one Metal4 track in three
# cells of the west channel (x 115 to 209 um, y 598 to 605 um), which carries
# the table's and the frame capture's nets past the middle row. Metal4 is
# 23% used over the block, so its reserve goes, and the channel gets a track
# more in most of its cells.
source $::env(PROJECT_ROOT)/flow/fastroute.tcl
set_global_routing_layer_adjustment Metal4 0.0
