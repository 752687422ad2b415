# Scan insertion on the database: flop swap after the floorplan, chains stitched by place after global placement

namespace eval scan {
  variable buffer_master BUFx2_ASAP7_75t_L
  variable lockup_master DLLx1_ASAP7_75t_L
}

# The single driver of a net, or an empty string
proc scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan::master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# A new cell next to another one, placed so that detailed placement legalizes it
proc scan::new_cell {master_name name near} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  if {[$near isPlaced]} {
    $cell setLocation {*}[$near getLocation]
    $cell setPlacementStatus PLACED
  }
  return $cell
}

# A port's buffer, at its pin and pulled inside the core for detailed placement to legalize
proc scan::new_port_buffer {port name} {
  variable buffer_master
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
  set pin [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc scan::new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Swap: DFFHQNx1..3 become SDFHx1..3 of the same Vt, with CLK, D and QN kept. The database
# can't swap masters of another pin count, so each flop is rebuilt under its own name. Flops whose
# names match a pattern of SCAN_UNSCANNED have no scan twin and stay out of the chains; a level
# lists them with their reason in its settings.
proc scan::swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  set plain {}
  set unscanned {}
  if {[info exists ::env(SCAN_UNSCANNED)]} {
    set unscanned $::env(SCAN_UNSCANNED)
  }
  set left 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(SL|L|R)$} $name -> drive flavor]} {
      set listed 0
      foreach pattern $unscanned {
        if {[string match $pattern [$inst getName]]} {
          set listed 1
        }
      }
      if {$listed && [$master isSequential]} {
        incr left
        continue
      }
      if {![$master isBlock] && [$master isSequential] && ![string match ICG* $name] && ![string match SDFH* $name]} {
        lappend plain "[$inst getName] ($name)"
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set inst_name [$inst getName]
    set scan_flop [odb::dbInst_create $block $scan_master ${inst_name}__scan]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan_flop findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $inst_name
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops, $left left out of the chains"
  if {$left != [llength $unscanned]} {
    error "scan: $left flops match the [llength $unscanned] patterns of SCAN_UNSCANNED"
  }
  if {[llength $plain]} {
    error "scan: [llength $plain] flops have no scan twin: [lrange $plain 0 9]"
  }
}

# The instance or port at the root of a flop's clock, through buffers, inverters and clock gates
proc scan::clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set source [scan::driver $net]
    if {$source eq ""} {
      return [$net getName]
    }
    set master [scan::master_of $source]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[[$source getInst] findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[[$source getInst] findITerm CLK] getNet]
    } else {
      return [[$source getInst] getName]
    }
  }
}

# The net behind a scan input port's buffer. The flow buffered the ports before the chains
# existed, so a port that fed nothing then gets its buffer here, and its loads move behind it.
proc scan::input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [scan::master_of [lindex $loads 0]]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set name [regsub -all {\W} $port _]
  set buffered [scan::new_net ${name}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [scan::new_port_buffer $port ${name}_input_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# Hands a scan output port to a new driver: the tie cell that the RTL's constant left
# there is removed, and a buffer after the last flop drives the port.
proc scan::drive_output {port source_net} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set source [scan::driver $net]
  while {$source ne "" && [string match BUF* [scan::master_of $source]]} {
    set net [[[$source getInst] findITerm A] getNet]
    set source [scan::driver $net]
  }
  if {$source ne "" && ![string match TIE* [scan::master_of $source]]} {
    error "scan: $port is driven by [[$source getInst] getName], not by a constant"
  }
  if {$source ne ""} {
    odb::dbInst_destroy [$source getInst]
  }
  set buffer [scan::new_port_buffer $port [regsub -all {\W} $port _]_output_buffer]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
}

# Placement order inside one strip of the die: down its west half and up its east half,
# row band by row band, so that a chain starts and ends near the pin edge.
proc scan::strip_order {flops north} {
  set band 2.7
  set xs [lsort -real [lmap flop $flops { lindex [$flop getLocation] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set east [expr {$x >= $middle}]
    set row [expr {int($y / ($band * $units))}]
    # West half going south, east half going north
    set along [expr {$east == $north ? $row : -$row}]
    set across [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $east $along $across $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] { lindex $item 3 }]
}

# Stitch: chains is a list of {scan input port, scan output port}; every scan flop joins
# one chain, chains are balanced within one flop, and a lockup latch is put wherever a
# chain passes from one clock root to another. A flop whose name matches not_last never
# ends a chain (a synchronizer's first stage).
proc scan::stitch {chains enable {not_last {}} {north 1}} {
  variable lockup_master
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set count [llength $flops]
  set chain_count [llength $chains]
  if {$count < $chain_count} {
    error "scan: $count scan flops for $chain_count chains"
  }

  # Strips of equal counts, west to east
  set by_x [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $flops]
  set enable_net [scan::input_net $enable]
  set report {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {($chain * $count) / $chain_count}]
    set last [expr {(($chain + 1) * $count) / $chain_count - 1}]
    set members [lrange $by_x $first $last]

    # Clock roots in turn, each in placement order
    set roots {}
    foreach flop $members {
      dict lappend roots [scan::clock_root $flop] $flop
    }
    set order {}
    dict for {root group} $roots {
      lappend order {*}[scan::strip_order $group $north]
    }

    # A synchronizer's first stage never ends the chain: the last flop that may end it swaps places with it
    if {$not_last ne "" && [string match $not_last [[lindex $order end] getName]]} {
      set i [expr {[llength $order] - 2}]
      while {$i >= 0 && [string match $not_last [[lindex $order $i] getName]]} {
        incr i -1
      }
      if {$i < 0} {
        error "scan: every flop of chain $chain matches $not_last"
      }
      set ending [lindex $order $i]
      lset order $i [lindex $order end]
      lset order end $ending
    }

    lassign [lindex $chains $chain] in_port out_port
    set previous_net [scan::input_net $in_port]
    set previous_root ""
    set lockups 0
    foreach flop $order {
      set root [scan::clock_root $flop]
      if {$previous_root ne "" && $root ne $previous_root} {
        set latch [scan::new_cell $lockup_master scan_lockup_${chain}_$lockups $flop]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
        set previous_net [scan::new_net scan_lockup_${chain}_${lockups}_q]
        [$latch findITerm Q] connect $previous_net
        incr lockups
      }
      [$flop findITerm SI] connect $previous_net
      [$flop findITerm SE] connect $enable_net
      set out [[$flop findITerm QN] getNet]
      if {$out eq "NULL"} {
        set out [scan::new_net scan_[regsub -all {\W} [$flop getName] _]_qn]
        [$flop findITerm QN] connect $out
      }
      set previous_net $out
      set previous_flop $flop
      set previous_root $root
    }
    scan::drive_output $out_port $previous_net
    lappend report [format "chain %d %s %s flops %d lockups %d first %s last %s" \
      $chain $in_port $out_port [llength $order] $lockups \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  foreach line $report {
    puts "scan: $line"
  }
  return $report
}
