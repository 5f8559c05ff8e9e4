source [file join [file dirname [info script]] settings.tcl]

read_db $build/3_place.odb
save_image -width 600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $reports/llr_top_place.png
