# Global routing of revision B: Metal4 without reserve
# With the sample register beside its pins and the density held at the west
# channel's mouth, run 021's first global route still overflowed by one
# Metal4 track in three cells of the west channel (x 115 to 209 um, y 598 to
# 605 um), which carries the table's and the frame capture's nets past the
# middle row. Metal4 is 23% used over the block, so its reserve goes, and the
# channel gets a track more in most of its cells. The flow keeps the layer
# adjustments that the floorplan step set in the database, so this runs just
# before global routing and changes nothing before it.
set_global_routing_layer_adjustment Metal4 0.0
puts "grt_b: Metal4 global routing adjustment 0.0"
