source [file join [file dirname [info script]] read_layout.tcl]

# Supply wires and tap cells hide the placement, so they are left out. With IMAGE_NETS set to 0 the
# signal and clock wires are left out too, so that the standard cells show.
set nets [expr {![info exists ::env(IMAGE_NETS)] || $::env(IMAGE_NETS) ne "0"}]
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $nets] \
  -display_option [list Nets/Clock $nets] \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE)
