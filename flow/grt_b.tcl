# Global routing of revision B: more vertical room at the west channel
# With the sample register beside its pins and the density held at the west
# channel's mouth, run 021's first global route still overflowed by one
# Metal4 track in three cells of the west channel (x 115 to 209 um, y 598 to
# 605 um), which carries the table's and the frame capture's nets past the
# middle row. Metal4 is 23% used over the block, so its reserve goes. In run
# 022 the first route then passed, but the incremental route after timing
# repair (555 buffers, 1,300 resized cells) overflowed by one vertical track
# in eight cells just north of the held density (x 7 to 245 um, y 598 to
# 612 um), so Metal2, 63% used, keeps half of its tracks in reserve instead
# of 60%. The flow keeps the layer adjustments that the floorplan step set
# in the database, so this runs just before global routing and changes
# nothing before it.
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal2 0.5
puts "grt_b: global routing adjustment 0.0 on Metal4, 0.5 on Metal2"
