#!/bin/sh
set -eu
case $1 in
  pin)
    # The first signal pin goes to the top edge of the die.
    awk '
      /^DIEAREA/ { top = $8 }
      /^PINS/ { pins = 1 }
      /^END PINS/ { pins = 0 }
      pins && !done && /^ *- / && $2 != "VDD" && $2 != "VSS" { moving = 1; name = $2 }
      moving && /\+ (PLACED|FIXED) \(/ {
        sub(/\( *-?[0-9]+ +-?[0-9]+ *\) *[A-Z]+/, "( " $(NF - 4) " " top " ) S")
        moving = 0; done = 1
        print "spoil_def: moved " name > "/dev/stderr"
      }
      { print }
    ' "$2" >"$3"
    ;;
  macro)
    # The first SRAM is mirrored, so that its pin edge faces the other way.
    awk '
      /^COMPONENTS/ { components = 1 }
      /^END COMPONENTS/ { components = 0 }
      components && !done && / fakeram/ && /\( *[0-9]+ +[0-9]+ *\) *F?N/ {
        if ($0 ~ /\) *FN/) sub(/\) *FN/, ") N"); else sub(/\) *N/, ") FN")
        done = 1
        print "spoil_def: mirrored " $2 > "/dev/stderr"
      }
      { print }
    ' "$2" >"$3"
    ;;
  layer)
    # The first signal pin's shape goes up to M8, above every level's signal layer.
    awk '
      /^PINS/ { pins = 1 }
      /^END PINS/ { pins = 0 }
      pins && !done && /^ *- / && $2 != "VDD" && $2 != "VSS" { moving = 1; name = $2 }
      moving && /\+ LAYER M[0-9]+ / {
        sub(/LAYER M[0-9]+/, "LAYER M8")
        moving = 0; done = 1
        print "spoil_def: lifted " name " to M8" > "/dev/stderr"
      }
      { print }
      END { if (!done) { print "spoil_def: no signal pin shape found" > "/dev/stderr"; exit 1 } }
    ' "$2" >"$3"
    ;;
  *)
    echo "usage: spoil_def.sh pin|macro|layer IN.def OUT.def" >&2
    exit 2
    ;;
esac
