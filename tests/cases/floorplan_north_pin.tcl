# Moves apb_psel to the north edge
# expect: pin sides, layers and windows
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name apb_psel -layer Metal2 -location [list 1000.32 [expr {[$die yMax] / 1000.0}]] \
    -pin_size {0.2 0.8} -force_to_die_boundary
