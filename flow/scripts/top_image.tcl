# Picture of the top, drawn from its placed or routed DEF without the supply grid. Cells are drawn only where
# they are a pixel high or more, so the die is drawn at 0.25 um a pixel and shrunk afterwards
# (scripts/shrink_image.py).
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_OUT)
