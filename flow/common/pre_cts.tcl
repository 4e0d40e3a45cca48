# The platform's clock wire estimate is 51 ohm/um; the tree is routed on M5 with 19.
set_wire_rc -clock -layer M5
