# Swaps the shapes of out_i[3] and out_i[4] in the revised abstract
# expect: east pins in order at the same heights and layers
set text [read_text $revised]
set third [pin_text $text {out_i[3]}]
set fourth [pin_text $text {out_i[4]}]
regexp {RECT +[^;]*;} $third third_shape
regexp {RECT +[^;]*;} $fourth fourth_shape
set text [replace_pin $text {out_i[3]} [string map [list $third_shape $fourth_shape] $third]]
set text [replace_pin $text {out_i[4]} [string map [list $fourth_shape $third_shape] $fourth]]
set revised [write_copy $text revised.lef]
