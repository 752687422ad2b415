# Slice tree settings. The platform prices clock wires at 51 ohm/um, but the tree runs on M5,
# which has 19, so the builder would otherwise over-buffer it.
set_wire_rc -clock -layer M5

# SLVT buffers keep the slice's own insertion near 210 ps (LVT ones gave 250 and the
# library's choice 320), inside the part of the insertion cap that the top leaves the slice.
set_cts_config -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
