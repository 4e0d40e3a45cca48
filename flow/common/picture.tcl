source [file join [file dirname [info script]] read_layout.tcl]

# Supply wires and tap cells hide the placement, so they are left out.
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE)
