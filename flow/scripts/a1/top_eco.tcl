# Revision A1: the reset fix as a metal-only ECO on revision A0's routed top (plan, "Release 1.3:
# revision A of the 1.2 GHz grade", A1). Only spare cells of A0's groups and the opposite tie of
# revision bit 0 are connected; no cell is added, removed, moved or resized, and only the nets
# that gain or lose a pin are routed again.
#
# - Core reset: the synchronizer group's three flops with asynchronous set and clear become the
#   first stage (cleared, D tied high), the second (set, D = QN of the first) and the reset register
#   (cleared, D = QN of the second). QN of the reset register is the functional reset; an inverter
#   makes release_n (NOT reset). An AO22 selects A0's reset register in scan_mode and release_n
#   otherwise, with the polarity of A0's register output, and takes every load of that output but
#   the scan chain's; an AO21 with a NOR2 does the same for reset_next (QN of A0's last
#   synchronizer stage), whose loads include A0's reset register.
# - Every load of rst_n but the first stage of A0's synchronizer (the clamp enables and n_pwr_req's
#   gate) moves to release_n.
# - The seven stream handshakes and the enables of the clock divider's gate and of n_axi_clk's
#   forwarding gate are gated with release_n by a spare AND function beside them (AND2, or AO21,
#   OA21, AO22 with their other inputs left on their tie). The handshakes of each side take it from
#   a copy of the reset register beside them.
# - release_n runs along the spine through spare buffers about every 70 um.
# - Revision bit 0 moves from its own tie-low to the tie-high beside it: ID reads 0x52434DA1.

read_db $::env(LAYOUT_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

proc say {line} {
  global report
  puts $report $line
  puts $line
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc fail {message} {
  error "A1 ECO: $message"
}

proc net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    fail "no net $name"
  }
  return $net
}

proc inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    fail "no cell $name"
  }
  return $inst
}

proc iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Nets whose wires are drawn again
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL" || $net eq ""} {
    fail "net $name exists"
  }
  touch $net
  return $net
}

# Moves a pin to a net; the nets it leaves and joins are routed again
proc connect {inst pin net} {
  # spares and revision ties are held from the flow's repairs; the ECO may connect them
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set it [iterm $inst $pin]
  set old [$it getNet]
  if {$old ne "NULL" && $old ne ""} {
    $old setDoNotTouch 0
    touch $old
    $it disconnect
  }
  $it connect $net
  touch $net
}

# Spare groups of A0: group -> role -> instance, and the groups' centres
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> group role]} {
    dict set groups $group $role $inst
  }
}
if {[dict size $groups] == 0} {
  fail "no spare groups"
}
set centres [dict create]
dict for {group members} $groups {
  set sx 0.0
  set sy 0.0
  dict for {role inst} $members {
    lassign [centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  dict set centres $group [list [expr {$sx / [dict size $members]}] [expr {$sy / [dict size $members]}]]
}
set used [dict create]

# The spare of one of the roles in the group nearest the point that still has one
proc take {roles point purpose} {
  global groups centres used
  set best ""
  set best_d 1e30
  dict for {group members} $groups {
    set d [distance [dict get $centres $group] $point]
    if {$d >= $best_d} {
      continue
    }
    foreach role $roles {
      if {[dict exists $members $role] && ![dict exists $used "$group $role"]} {
        set best [list $group $role]
        set best_d $d
        break
      }
    }
  }
  if {$best eq ""} {
    fail "no spare left of $roles for $purpose"
  }
  dict set used $best 1
  lassign $best group role
  set inst [dict get $groups $group $role]
  say [format "spare %s (%s, group %s at %.1f %.1f, %.1f um away): %s" [$inst getName] \
    [[$inst getMaster] getName] $group {*}[dict get $centres $group] $best_d $purpose]
  return $inst
}

proc group_of {inst} {
  regexp {^spare_([0-9]+)_} [$inst getName] -> group
  return $group
}

proc tie_high {inst} {
  return [net spare_[group_of $inst]_hi]
}

# The cell and pin that drive a net
proc driver_of {net} {
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      return $it
    }
  }
  return ""
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Load pins of a net and of the buffers behind it, buffers aside
proc leaf_loads {net} {
  set leaves {}
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} {
      continue
    }
    set inst [$it getInst]
    if {[is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ne ""} {
          set leaves [concat $leaves [leaf_loads [$out getNet]]]
        }
      }
    } elseif {[regexp {^INV} [[$inst getMaster] getName]]} {
      fail "[[$inst getMaster] getName] [$inst getName] inverts [$net getName]; the ECO moves only non-inverted loads"
    } else {
      lappend leaves $it
    }
  }
  return $leaves
}

# The net of a port's buffer tree whose driver lies nearest a point
proc nearest_copy {port point} {
  set best [net $port]
  set best_d 1e30
  set queue [list [net $port]]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set drv [driver_of $current]
    if {$drv ne ""} {
      set d [distance [centre [$drv getInst]] $point]
      if {$d < $best_d} {
        set best $current
        set best_d $d
      }
    }
    foreach it [$current getITerms] {
      if {[$it isInputSignal] && [is_buffer [$it getInst]]} {
        foreach out [[$it getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ne ""} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $best
}

# A chain of spare buffers from a net near one point to another point, one about every 70 um, the
# first beside the start; returns the last buffer's net
proc repeat_to {source start end label} {
  set step 70.0
  set length [distance $start $end]
  set stages [expr {max(1, int(ceil($length / $step)))}]
  set previous $source
  for {set k 0} {$k < $stages} {incr k} {
    set f [expr {$stages == 1 ? 0.0 : double($k) / ($stages - 1) * ($length - 20.0) / $length}]
    set x [expr {[lindex $start 0] + $f * ([lindex $end 0] - [lindex $start 0])}]
    set y [expr {[lindex $start 1] + $f * ([lindex $end 1] - [lindex $start 1])}]
    set buffer [take {buf0 buf1} [list $x $y] [format "%s repeater %d at %.0f %.0f" $label $k $x $y]]
    set out [new_net eco_a1_${label}_$k]
    connect $buffer A $previous
    connect $buffer Y $out
    set previous $out
  }
  return $previous
}

# ---- the core reset
set a0_reset [inst {u_core_reset.reset$_DFF_P_}]
set a0_stage0 [inst {u_core_reset.u_sync.stage[0]$_DFF_P_}]
set a0_stage1 [inst {u_core_reset.u_sync.stage[1]$_DFF_P_}]
set here [centre $a0_reset]

# only a synchronizer group holds asr2; its asr0 and asr1 are then the nearest
set third [take {asr2} $here "reset register (cleared by rst_n)"]
set first [take {asr0} [centre $third] "reset synchronizer, first stage (cleared by rst_n, D tied high)"]
set second [take {asr1} [centre $third] "reset synchronizer, second stage (set by rst_n)"]
if {[group_of $first] ne [group_of $second] || [group_of $first] ne [group_of $third]} {
  fail "the three asynchronous flops are not in one group"
}
set rst_n_here [[iterm $a0_stage0 D] getNet]
set scan_mode_here [nearest_copy scan_mode $here]
say "rst_n at the flops: [$rst_n_here getName]; scan_mode: [$scan_mode_here getName]"

connect $first D [tie_high $first]
connect $first RESETN $rst_n_here
connect $second SETN $rst_n_here
connect $third RESETN $rst_n_here
set stage0_n [new_net eco_a1_stage0_n]
set stage1_n [new_net eco_a1_stage1_n]
set reset_func [new_net eco_a1_reset]
connect $first QN $stage0_n
connect $second D $stage0_n
connect $second QN $stage1_n
connect $third D $stage1_n
connect $third QN $reset_func

set release_inv [take {inv0 inv1} [centre $third] "release_n = NOT reset"]
set release_n [new_net eco_a1_release_n]
connect $release_inv A $reset_func
connect $release_inv Y $release_n

set scan_inv [take {inv0 inv1} [centre $third] "NOT scan_mode"]
set scan_mode_n [new_net eco_a1_scan_mode_n]
connect $scan_inv A $scan_mode_here
connect $scan_inv Y $scan_mode_n

# A0's reset register output (NOT reset in A0): every load but the scan chain's moves behind the mux
set a0_reset_n [[iterm $a0_reset QN] getNet]
set reset_mux [take {ao22} [centre $third] "reset mux: scan_mode ? A0's reset : A1's reset (inverted polarity)"]
set reset_tree [new_net eco_a1_reset_tree_n]
foreach it [$a0_reset_n getITerms] {
  if {[$it isInputSignal] && [[$it getMTerm] getName] ne "SI"} {
    connect [$it getInst] [[$it getMTerm] getName] $reset_tree
  }
}
connect $reset_mux A1 $scan_mode_here
connect $reset_mux A2 $a0_reset_n
connect $reset_mux B1 $scan_mode_n
connect $reset_mux B2 $release_n
connect $reset_mux Y $reset_tree

# A0's last stage output (reset_next in A0): every load but the scan chain's moves behind the mux
set a0_next [[iterm $a0_stage1 QN] getNet]
set next_nor [take {nor0 nor1} [centre $third] "NOT scan_mode AND A1's second stage"]
set next_mux [take {ao21} [centre $third] "reset_next mux: scan_mode ? A0's reset_next : A1's"]
set next_low [new_net eco_a1_reset_next_a1]
set next_tree [new_net eco_a1_reset_next_tree]
foreach it [$a0_next getITerms] {
  if {[$it isInputSignal] && [[$it getMTerm] getName] ne "SI"} {
    connect [$it getInst] [[$it getMTerm] getName] $next_tree
  }
}
connect $next_nor A $scan_mode_here
connect $next_nor B $stage1_n
connect $next_nor Y $next_low
connect $next_mux A1 $scan_mode_here
connect $next_mux A2 $a0_next
connect $next_mux B $next_low
connect $next_mux Y $next_tree

# ---- loads of release_n
set release_loads {}
lappend release_loads [iterm $reset_mux B2]

# the raw rst_n's loads: clamp enables and n_pwr_req's gate
set stage0_d [iterm $a0_stage0 D]
foreach it [leaf_loads [net rst_n]] {
  set inst [$it getInst]
  if {$inst eq $a0_stage0 || $inst eq $first || $inst eq $second || $inst eq $third} {
    continue
  }
  say "rst_n load [$inst getName]/[[$it getMTerm] getName] ([[$inst getMaster] getName]) moves to release_n"
  lappend release_loads $it
}

# gates of the handshakes and of the two clock gates' enables
set and_roles {and ao21 oa21 ao22}
proc and_gate {inst} {
  switch -glob [[$inst getMaster] getName] {
    AND2* { return {A B} }
    AO21* { return {A1 A2} }
    OA21* { return {A1 B} }
    AO22* { return {A1 A2} }
  }
  fail "[$inst getName] is no AND function"
}

# Each side's handshakes take release_n from a copy of the reset register beside them (a spare
# flop with asynchronous clear, D from the second stage, cleared by the nearest copy of rst_n, and
# an inverter): the one register at the spine's middle cannot reach the ports at both ends within
# their budgets through spare buffers.
foreach {side ports} {west {w_db_ready w_ret_ready w_fetch_valid} east {e_cpl0_ready e_cpl1_ready e_work0_valid e_work1_valid}} {
  set sx 0.0
  set sy 0.0
  foreach port $ports {
    set drv [driver_of [net $port]]
    if {$drv eq ""} {
      fail "$port has no driver"
    }
    lassign [centre [$drv getInst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set middle [list [expr {$sx / [llength $ports]}] [expr {$sy / [llength $ports]}]]
  set copy [take {asr0} $middle "copy of the reset register for the $side handshakes (cleared by rst_n)"]
  set copy_inv [take {inv0 inv1} [centre $copy] "release_n for the $side handshakes"]
  set rst_n_copy [nearest_copy rst_n [centre $copy]]
  set rst_n_driver [driver_of $rst_n_copy]
  if {$rst_n_driver eq "" || [distance [centre [$rst_n_driver getInst]] [centre $copy]] > 100.0} {
    # no copy of rst_n runs near: a repeater chain of its own from the net ahead of the
    # synchronizer's, so as not to load that one
    set rst_n_ahead $rst_n_here
    set here_driver [driver_of $rst_n_here]
    if {$here_driver ne "" && [is_buffer [$here_driver getInst]]} {
      foreach it [[$here_driver getInst] getITerms] {
        if {[$it isInputSignal] && [$it getNet] ne "NULL" && [$it getNet] ne ""} {
          set rst_n_ahead [$it getNet]
        }
      }
    }
    set rst_n_copy [repeat_to $rst_n_ahead [centre $second] [centre $copy] rst_n_$side]
  }
  set reset_copy [new_net eco_a1_reset_$side]
  set release_copy [new_net eco_a1_release_n_$side]
  # the second stage reaches the copy through a repeater chain of its own, both chains behind one
  # buffer beside the second stage, which so drives three pins
  if {![info exists stage1_head]} {
    set head_buffer [take {buf0 buf1} [centre $second] "second stage to the copies' chains"]
    set stage1_head [new_net eco_a1_stage1_n_copies]
    connect $head_buffer A $stage1_n
    connect $head_buffer Y $stage1_head
  }
  connect $copy D [repeat_to $stage1_head [centre $second] [centre $copy] stage1_n_$side]
  connect $copy RESETN $rst_n_copy
  connect $copy QN $reset_copy
  connect $copy_inv A $reset_copy
  connect $copy_inv Y $release_copy
  say "rst_n at the $side copy: [$rst_n_copy getName]"
  # The gate goes ahead of the port's own buffer, which keeps driving the port, so that every output
  # port still leaves the block through a buffer: only the buffer's input moves to the gated net
  foreach port $ports {
    set port_net [net $port]
    set drv [driver_of $port_net]
    set port_buffer [$drv getInst]
    if {![is_buffer $port_buffer] || [llength [$port_net getITerms]] != 1} {
      fail "$port is not driven by a buffer of its own ([[$port_buffer getMaster] getName], [llength [$port_net getITerms]] pins on its net)"
    }
    set offered [[iterm $port_buffer A] getNet]
    set gate [take $and_roles [centre $port_buffer] "$port = offered AND release_n ($side copy), ahead of [$port_buffer getName]"]
    lassign [and_gate $gate] data_pin release_pin
    set gated [new_net eco_a1_${port}_gated]
    connect $gate $data_pin $offered
    connect $gate Y $gated
    connect $port_buffer A $gated
    connect $gate $release_pin $release_copy
  }
}

foreach {name icg} {divider u_clock_div.u_divider.u_icg forward u_clock_div.u_forward.u_icg} {
  set gate_cell [inst $icg]
  set enable [[iterm $gate_cell ENA] getNet]
  set gate [take $and_roles [centre $gate_cell] "enable of $icg AND release_n"]
  lassign [and_gate $gate] data_pin release_pin
  set gated [new_net eco_a1_${name}_enable]
  connect $gate $data_pin $enable
  connect $gate Y $gated
  connect $gate_cell ENA $gated
  lappend release_loads [iterm $gate $release_pin]
}

# ---- release_n along the spine: the inverter drives the reset mux and one head buffer for each side
# (the west and the east of the synchronizer group), and each side runs on through a spare buffer
# about every 70 um; each load takes the nearest driver of its side
lassign [centre $release_inv] x0 y0
set west_far $x0
set east_far $x0
foreach it $release_loads {
  set x [lindex [centre [$it getInst]] 0]
  set west_far [expr {min($west_far, $x)}]
  set east_far [expr {max($east_far, $x)}]
}
set step 70.0
set drivers [dict create -1 {} 1 {}]
foreach side {-1 1} {
  set label [expr {$side < 0 ? "w" : "e"}]
  set head [take {buf0 buf1} [list $x0 $y0] "release_n head buffer, [expr {$side < 0 ? "west" : "east"}]"]
  set previous [new_net eco_a1_release_n_${label}0]
  connect $head A $release_n
  connect $head Y $previous
  dict lappend drivers $side [list [lindex [centre $head] 0] $previous]
  set far [expr {$side < 0 ? $west_far : $east_far}]
  set k 1
  while {abs($far - $x0) > ($k - 0.5) * $step} {
    set x [expr {$x0 + $side * $k * $step}]
    set buffer [take {buf0 buf1} [list $x $y0] [format "release_n repeater at x %.0f" $x]]
    set out [new_net eco_a1_release_n_${label}$k]
    connect $buffer A $previous
    connect $buffer Y $out
    dict lappend drivers $side [list [lindex [centre $buffer] 0] $out]
    set previous $out
    incr k
  }
}
foreach it $release_loads {
  if {$it eq [iterm $reset_mux B2]} {
    connect $reset_mux B2 $release_n
    continue
  }
  set x [lindex [centre [$it getInst]] 0]
  set side [expr {$x < $x0 ? -1 : 1}]
  set best ""
  set best_d 1e30
  foreach driver [dict get $drivers $side] {
    set d [expr {abs([lindex $driver 0] - $x)}]
    if {$d < $best_d} {
      set best_d $d
      set best [lindex $driver 1]
    }
  }
  connect [$it getInst] [[$it getMTerm] getName] $best
}

# ---- revision bit 0: from its own tie-low to the tie-high beside it
set own [inst u_revision0/_1_]
set other [inst u_revision0_other]
if {![string match TIELO* [[$own getMaster] getName]] || ![string match TIEHI* [[$other getMaster] getName]]} {
  fail "revision bit 0 is not a tie-low with a tie-high beside it"
}
set bit_net [[iterm $own L] getNet]
set open_net [[iterm $other H] getNet]
foreach item [list $own $other $bit_net $open_net] {
  $item setDoNotTouch 0
}
[iterm $own L] disconnect
[iterm $other H] disconnect
[iterm $other H] connect $bit_net
[iterm $own L] connect $open_net
touch $bit_net
touch $open_net
say "revision bit 0: [$bit_net getName] now from u_revision0_other (tie-high); ID reads 0x52434DA1"

# ---- only the touched nets are routed again
say "spares used: [dict size $used]"
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  say "rerouted $name"
}
say "nets routed again: [dict size $touched]"
close $report

global_route -start_incremental
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
  -output_drc [file rootname $::env(ECO_REPORT)]_drc.rpt
write_db $::env(LAYOUT_OUT)
