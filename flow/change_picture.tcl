# a part of a routed layout (AREA, x0 y0 x1 y1 in um) without the supply grid and fill; the changed wires are
# drawn over it afterwards (scripts/change_overlay.py)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
save_image -resolution $::env(RESOLUTION) -area $::env(AREA) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE)
