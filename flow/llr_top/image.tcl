source [file join [file dirname [info script]] settings.tcl]

# the placement with its cell density, or the final layout with its wires
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
if {$stage eq "place"} {
  read_db $build/3_place.odb
  save_image -width 600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $reports/llr_top_place.png
} else {
  read_db $build/6_final.odb
  save_image -width 600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $reports/llr_top_final.png
}
