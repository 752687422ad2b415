# Picture of the ECO's cells and wires in the spine, from the ECO top's DEF: the rst_n repeaters,
# the clamps' reset gates and the fill put back beside them, each in a colour of its own. Highlights
# are drawn only in the GUI, which runs offscreen.
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

select -type Inst -name rst_n_clamp_repeater* -highlight 0
select -type Inst -name u_clamp*/reset_gate -highlight 1
select -type Inst -name eco_fill_* -highlight 2
select -type Net -name rst_n_clamp* -highlight 3
select -type Net -name u_clamp*/iso_rst_n -highlight 4
select -type Net -name rst_n -highlight 3

save_image -area $::env(IMAGE_AREA) -resolution $::env(IMAGE_RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(IMAGE_OUT)
exit
