# Top tree settings. The platform prices clock wires at 51 ohm/um, but the trunk along the spine
# runs on M4 to M7, at 12 to 20, so the builder would otherwise over-buffer it.
set_wire_rc -clock -layer M5

# SLVT buffers, as in the slices, keep the 580 um from the clock pin to the east end inside the
# insertion cap
set_cts_config -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# The slices' clock gate feeds the eight slice clock pins, one in the middle of each slice's spine
# edge. It sits at the centre of the die, so that its branch reaches the four columns alike.
source [file join [file dirname [info script]] top_outline.tcl]
set gate [[ord::get_db_block] findInst u_slice_clock_gate.u_icg]
$gate setLocation [ord::microns_to_dbu [expr {$die_width / 2}]] [ord::microns_to_dbu $spine_middle]
$gate setPlacementStatus PLACED
detailed_placement
