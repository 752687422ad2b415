# Picture of a revision A0 level with its spare groups marked: every spare cell highlighted, and on
# the top the three flops of each synchronizer group in a colour of their own, drawn from the routed
# DEF without the supply grid or signal wires. Highlights are drawn only in the GUI, which runs
# offscreen.
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

select -type Inst -name spare_* -highlight 0
select -type Inst -name spare_*_asr* -highlight 1
select -type Inst -name u_revision* -highlight 2

save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(IMAGE_OUT)
exit
