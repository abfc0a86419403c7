# Adds an exception on a port that does not exist
# expect: func: every query matches
set_false_path -hold -from [get_ports no_such_port]
