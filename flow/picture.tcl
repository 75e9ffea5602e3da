foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# the supply grid would cover the cells
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE)
