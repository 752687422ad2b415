# Spare cell groups of revision A (plan, "Release 1.3: revision A of the 1.2 GHz grade", spare
# cells). Sourced by a level's hook after global placement and scan stitching, before the clock
# tree: each group is a set of netlist cells with its inputs tied to its own tie cells and its
# outputs open, and its flops on the level's ungated clock net, so that the tree takes them as
# sinks and the flow places, times and fills around them.
#
# Groups stand on a regular grid over the standard cells, at the places a level names (seeds), and
# wherever a standard cell would otherwise lie farther than the target distance from a group.
# Names: spare_<group>_<role>; roles and masters as in spare::contents.

namespace eval spare {
  variable lvt _ASAP7_75t_L
  variable slvt _ASAP7_75t_SL
  # role, master, and the flavour-free name of its inputs
  variable contents {
    inv0  INVx2   {A}
    inv1  INVx2   {A}
    buf0  BUFx2   {A}
    buf1  BUFx2   {A}
    nand0 NAND2x1 {A B}
    nand1 NAND2x1 {A B}
    nor0  NOR2x1  {A B}
    nor1  NOR2x1  {A B}
    and   AND2x2  {A B}
    or    OR2x2   {A B}
    ao21  AO21x1  {A1 A2 B}
    oa21  OA21x2  {A1 A2 B}
    ao22  AO22x1  {A1 A2 B1 B2}
    xor   XOR2x1  {A B}
    dff   DFFHQNx1 {D}
  }

  proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  }
  proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  }

  # Centres (um) of the placed standard cells that are not physical-only, spares excluded
  proc cell_centres {} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[lsearch -exact {CORE CORE_TIEHIGH CORE_TIELOW} [$master getType]] < 0} {
        continue
      }
      if {[string match spare_* [$inst getName]] || [string match TAP* [$master getName]]} {
        continue
      }
      if {![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      lappend points [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    return $points
  }

  # Centre (um) of the placed cells whose names match a pattern, or with "ports:A,B" of the cells
  # on those ports' nets
  proc centroid {pattern} {
    set sx 0.0
    set sy 0.0
    set count 0
    set insts [[ord::get_db_block] getInsts]
    if {[string match ports:* $pattern]} {
      set insts {}
      foreach port [split [string range $pattern 6 end] ,] {
        set net [[ord::get_db_block] findNet $port]
        if {$net eq "NULL" || $net eq ""} {
          error "spare: no net $port"
        }
        foreach iterm [$net getITerms] {
          lappend insts [$iterm getInst]
        }
      }
      set pattern *
    }
    foreach inst $insts {
      if {![string match $pattern [$inst getName]] || ![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set sx [expr {$sx + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      set sy [expr {$sy + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
      incr count
    }
    if {$count == 0} {
      error "spare: no placed cell matches $pattern"
    }
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }

  proc nearest {point candidates} {
    lassign $point x y
    set best ""
    set best_d 1e30
    foreach c $candidates {
      set d [expr {hypot([lindex $c 0] - $x, [lindex $c 1] - $y)}]
      if {$d < $best_d} {
        set best_d $d
        set best $c
      }
    }
    return [list $best $best_d]
  }

  # Macro outlines (um) with a margin
  proc macro_boxes {margin} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box yMin]] - $margin}] \
          [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}]]
      }
    }
    return $boxes
  }

  # A point inside a macro's outline and margin moves to the nearest side of it, inside the core
  proc off_macros {point boxes} {
    lassign $point x y
    set core [[ord::get_db_block] getCoreArea]
    set x0 [expr {[um [$core xMin]] + 2.0}]
    set y0 [expr {[um [$core yMin]] + 1.0}]
    set x1 [expr {[um [$core xMax]] - 2.0}]
    set y1 [expr {[um [$core yMax]] - 1.0}]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
        set moves {}
        if {$bx0 > $x0} { lappend moves [list [expr {$x - $bx0}] $bx0 $y] }
        if {$bx1 < $x1} { lappend moves [list [expr {$bx1 - $x}] $bx1 $y] }
        if {$by0 > $y0} { lappend moves [list [expr {$y - $by0}] $x $by0] }
        if {$by1 < $y1} { lappend moves [list [expr {$by1 - $y}] $x $by1] }
        set moves [lsort -real -index 0 $moves]
        if {[llength $moves]} {
          lassign [lindex $moves 0] d x y
        }
      }
    }
    return [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
  }

  # Group places: the seeds (name and point), then the points of a grid of the given pitch (um) and rows
  # that have standard cells within reach and no seed nearby, each moved onto the nearest cell if
  # it falls where no cell stands; then the farthest cell gets a group while any lies beyond the
  # target (um). Returns a list of {point sync}.
  proc places {seeds pitch target rows} {
    set boxes [macro_boxes 4.0]
    # cells that global placement left over a macro are legalized beside it later: not measured
    set cells {}
    set inside [macro_boxes 0.0]
    foreach c [cell_centres] {
      set over 0
      foreach box $inside {
        lassign $box bx0 by0 bx1 by1
        if {[lindex $c 0] > $bx0 && [lindex $c 0] < $bx1 && [lindex $c 1] > $by0 && [lindex $c 1] < $by1} {
          set over 1
          break
        }
      }
      if {!$over} {
        lappend cells $c
      }
    }
    set core [[ord::get_db_block] getCoreArea]
    set x0 [um [$core xMin]]
    set y0 [um [$core yMin]]
    set x1 [um [$core xMax]]
    set y1 [um [$core yMax]]
    set groups {}
    foreach seed $seeds {
      lappend groups $seed
    }
    if {[llength $rows] == 0} {
      for {set gy [expr {$y0 + $pitch / 2}]} {$gy < $y1} {set gy [expr {$gy + $pitch}]} {
        lappend rows $gy
      }
    }
    for {set gx [expr {$x0 + $pitch / 2}]} {$gx < $x1} {set gx [expr {$gx + $pitch}]} {
      foreach gy $rows {
        # cells that this grid point serves
        set near {}
        foreach c $cells {
          if {abs([lindex $c 0] - $gx) <= $pitch / 2 && abs([lindex $c 1] - $gy) <= $pitch / 2} {
            lappend near $c
          }
        }
        if {[llength $near] == 0} {
          continue
        }
        set point [list $gx $gy]
        lassign [nearest $point $near] on_cell d
        # a point with no cell within 3 um stands on a macro or an empty channel: take the cell
        if {$d > 3.0} {
          set point $on_cell
        }
        set point [off_macros $point $boxes]
        set taken 0
        foreach g $groups {
          if {hypot([lindex $g 0 0] - [lindex $point 0], [lindex $g 0 1] - [lindex $point 1]) < $pitch / 2} {
            set taken 1
            break
          }
        }
        if {!$taken} {
          lappend groups [list $point 0]
        }
      }
    }
    # cover the cells left beyond the target; every fourth cell is enough to find them
    set added 0
    while 1 {
      if {[incr added] > 200} {
        error "spare: the cells are not covered after 200 added groups"
      }
      set worst ""
      set worst_d 0
      set index 0
      foreach c $cells {
        if {[incr index] % 4} {
          continue
        }
        set d 1e30
        foreach g $groups {
          set e [expr {hypot([lindex $g 0 0] - [lindex $c 0], [lindex $g 0 1] - [lindex $c 1])}]
          if {$e < $d} {
            set d $e
          }
        }
        if {$d > $worst_d} {
          set worst_d $d
          set worst $c
        }
      }
      if {$worst_d <= $target} {
        break
      }
      lappend groups [list [off_macros $worst $boxes] 0]
    }
    return $groups
  }

  proc master {name} {
    set m [[ord::get_db] findMaster $name]
    if {$m eq "NULL" || $m eq ""} {
      error "spare: no master $name"
    }
    return $m
  }

  proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "spare: [$inst getName] has no pin $pin"
    }
    $iterm connect $net
  }

  # One group at a point (um); sync groups hold three SLVT flops with asynchronous set and reset
  proc insert_group {index point sync clock_net} {
    variable contents
    variable lvt
    variable slvt
    set block [ord::get_db_block]
    set prefix spare_${index}
    set tiehi [odb::dbInst_create $block [master TIEHIx1$lvt] ${prefix}_tiehi]
    set tielo [odb::dbInst_create $block [master TIELOx1$lvt] ${prefix}_tielo]
    set hi [odb::dbNet_create $block ${prefix}_hi]
    set lo [odb::dbNet_create $block ${prefix}_lo]
    connect $tiehi H $hi
    connect $tielo L $lo
    set insts [list $tiehi $tielo]
    foreach {role cell inputs} $contents {
      set inst [odb::dbInst_create $block [master $cell$lvt] ${prefix}_$role]
      foreach pin $inputs {
        connect $inst $pin $lo
      }
      if {$role eq "dff"} {
        connect $inst CLK $clock_net
      }
      lappend insts $inst
    }
    set flops [expr {$sync ? 3 : 1}]
    set flavour [expr {$sync ? $slvt : $lvt}]
    for {set n 0} {$n < $flops} {incr n} {
      set inst [odb::dbInst_create $block [master DFFASRHQNx1$flavour] ${prefix}_asr$n]
      connect $inst D $lo
      connect $inst SETN $hi
      connect $inst RESETN $hi
      connect $inst CLK $clock_net
      lappend insts $inst
    }
    place $insts $point
    return $insts
  }

  # Cells side by side in rows about 3.5 um wide, centred on the point, on the site grid
  proc place {insts point} {
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set site_w [$site getWidth]
    set row_h [$site getHeight]
    set core [$block getCoreArea]
    set width [dbu 3.5]
    set rows {}
    set line {}
    set used 0
    foreach inst $insts {
      set w [[$inst getMaster] getWidth]
      if {$used + $w > $width && [llength $line]} {
        lappend rows $line
        set line {}
        set used 0
      }
      lappend line $inst
      incr used $w
    }
    lappend rows $line
    set x_mid [dbu [lindex $point 0]]
    set y_mid [dbu [lindex $point 1]]
    set y [expr {$y_mid - [llength $rows] * $row_h / 2}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_h) * $row_h}]
    foreach line $rows {
      set x [expr {$x_mid - $width / 2}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_w) * $site_w}]
      foreach inst $line {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr x [[$inst getMaster] getWidth]
      }
      incr y $row_h
    }
  }

  # The opposite tie beside each revision bit's own tie cell (instance pattern u_revisionN/*)
  proc revision_ties {bits} {
    variable lvt
    set block [ord::get_db_block]
    set report {}
    for {set bit 0} {$bit < $bits} {incr bit} {
      set own ""
      foreach inst [$block getInsts] {
        if {[string match "u_revision$bit/*" [$inst getName]]} {
          lappend own $inst
        }
      }
      if {[llength $own] != 1} {
        error "spare: revision bit $bit has [llength $own] cells, not one tie cell"
      }
      set cell [[$own getMaster] getName]
      if {[string match TIEHI* $cell]} {
        set other TIELOx1$lvt
      } elseif {[string match TIELO* $cell]} {
        set other TIEHIx1$lvt
      } else {
        error "spare: revision bit $bit is driven by $cell, not a tie cell"
      }
      set inst [odb::dbInst_create $block [master $other] u_revision${bit}_other]
      # its output on a net of its own, which a metal change swaps with the bit's net
      set open [odb::dbNet_create $block u_revision${bit}_other_out]
      connect $inst [expr {[string match TIEHI* $other] ? "H" : "L"}] $open
      $open setDoNotTouch 1
      $inst setDoNotTouch 1
      set box [$own getBBox]
      place [list $own $inst] [list [um [$box xMin]] [um [$box yMin]]]
      lappend report "revision bit $bit: [$own getName] $cell, beside it u_revision${bit}_other $other"
    }
    return $report
  }

  # Insert the groups; seeds is a list of {name pattern sync}; rows (um), if given, are the grid's
  # rows, else they follow the pitch from the core's edge. Writes a report and returns it.
  proc insert {seeds pitch target clock report_file {rows {}}} {
    set block [ord::get_db_block]
    set clock_net [$block findNet $clock]
    if {$clock_net eq "NULL" || $clock_net eq ""} {
      error "spare: no clock net $clock"
    }
    set seed_points {}
    set lines {}
    foreach seed $seeds {
      lassign $seed name pattern sync
      set point [centroid $pattern]
      lappend seed_points [list $point $sync]
      lappend lines [format "seed %s at %.1f %.1f (%s)%s" $name {*}$point $pattern [expr {$sync ? ", synchronizer group" : ""}]]
    }
    set groups [places $seed_points $pitch $target $rows]
    set index 0
    set count 0
    foreach group $groups {
      lassign $group point sync
      set insts [insert_group $index $point $sync $clock_net]
      incr count [llength $insts]
      lappend lines [format "group %d at %.1f %.1f: %d cells%s" $index {*}$point [llength $insts] [expr {$sync ? ", synchronizer group" : ""}]]
      incr index
    }
    lappend lines "spare groups: $index, spare cells: $count, pitch $pitch um, target $target um"
    global_connect
    set out [open $report_file w]
    puts $out [join $lines \n]
    close $out
    return $lines
  }

  # The top's revision ties and spare groups, as revision A0 placed them and B0 keeps them: the
  # opposite tie beside each of the 8 revision bits, a group beside each reset synchronizer (with
  # its three flops), the clock divider, the sequencer, each clamp and the west and east port
  # registers, and the rest on a 33 um grid of two rows along the spine, 15 um inside its edges,
  # each standard cell within 23 um of a group. Appends the ties to the report and prints both.
  proc top_groups {} {
    set tie_lines [revision_ties 8]
    set seeds {
      {core_reset u_core_reset.* 1}
      {axi_reset u_axi_reset.* 1}
      {clock_divider u_clock_div.* 0}
      {sequencer u_power_seq.* 0}
      {west_ports ports:w_db_ready,w_ret_ready,w_fetch_valid 0}
      {east_ports ports:e_cpl0_ready,e_cpl1_ready,e_work0_valid,e_work1_valid 0}
    }
    for {set n 0} {$n < 8} {incr n} {
      lappend seeds [list clamp$n u_clamp$n/* 0]
    }
    set core [[ord::get_db_block] getCoreArea]
    set spine_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set spine_half [expr {$::env(TOP_SPINE) / 2.0}]
    set rows [list [expr {$spine_middle - $spine_half + 15.0}] [expr {$spine_middle + $spine_half - 15.0}]]
    set lines [insert $seeds 33.0 23.0 clk $::env(REPORTS_DIR)/spares.txt $rows]
    set out [open $::env(REPORTS_DIR)/spares.txt a]
    puts $out [join $tie_lines \n]
    close $out
    puts [join [concat $tie_lines $lines] \n]
  }
}
