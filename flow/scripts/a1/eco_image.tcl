# Picture of revision A1's metal-only ECO on A0's spine: the nets that the ECO routed again (their
# names in IMAGE_NETS) and the spare cells it connected (IMAGE_CELLS), from A1's routed DEF without
# the supply grid or other wires. Highlights are drawn only in the GUI, which runs offscreen.
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set names [split [string trim [read [open $::env(IMAGE_NETS)]]] \n]
foreach name $names {
  select -type Net -name $name -highlight 3
}
foreach name [split [string trim [read [open $::env(IMAGE_CELLS)]]] \n] {
  select -type Inst -name $name -highlight 1
}
select -type Inst -name spare_* -highlight 0

save_image -area $::env(IMAGE_AREA) -resolution $::env(IMAGE_RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(IMAGE_OUT)
exit
