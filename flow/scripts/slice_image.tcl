# Picture of the routed slice: SRAMs, the M5 and M6 supply straps and the cell density over the rows.
# Signal wires, the cells and the layers M1 to M4 are left out, since at this scale they cover
# everything else. Rows are 0.27 um apart and can't be told apart here, and OpenROAD draws no row
# outlines in a batch session, so the rows show as the area that the density map covers.
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cell density in 4 um squares, drawn over the layout so that the straps still show through
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement Alpha 110
gui::set_heatmap Placement ShowLegend 1

set options [list {Nets/Signal false} {Nets/Clock false} {Instances/StdCells/* false} \
  {Instances/Physical/* false} [list "Heat Maps/Placement Density" true]]
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4} {
  lappend options [list Layers/$layer false]
}

set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -resolution 0.1 {*}$arguments $::env(IMAGE_OUT)
