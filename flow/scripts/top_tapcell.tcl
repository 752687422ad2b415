# Standard cells live in the spine only: rows over the slices and in the channels go
source [file join [file dirname [info script]] top_outline.tcl]

set halo $::env(MACRO_ROWS_HALO_Y)
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set low [ord::dbu_to_microns [$box yMin]]
  set high [ord::dbu_to_microns [$box yMax]]
  if {$low < $spine_bottom + $halo || $high > $spine_top - $halo} {
    odb::dbRow_destroy $row
  }
}

source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl
