# Top outline from the slice abstract, the channels and the spine

set slice_master [[ord::get_db] findMaster rcm_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set channel $::env(TOP_CHANNEL)
set spine $::env(TOP_SPINE)

# Four columns of two slices, a channel between columns and at each edge
set die_width [expr {4 * $slice_width + 5 * $channel}]
set die_height [expr {2 * $slice_height + $spine + 2 * $channel}]

# The spine holds the top's own cells between the two rows of slices
set spine_bottom [expr {$channel + $slice_height}]
set spine_top [expr {$spine_bottom + $spine}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
