# txg_part picture of the final layout, supplies hidden
source [file dirname [info script]]/../common/open.tcl
read_db build/part/final/txg_part.odb
save_image -resolution 0.6 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  build/part/final/txg_part.png
