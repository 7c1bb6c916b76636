# Scan stitch by location
# Chains stay inside one clock domain: scan_in[11] and scan_out[11] serve
# host_clk and the other eleven serve core_clk, as the constraints assume. A
# synchronizer's first stage is followed by its second stage in the same chain,
# and no chain ends on a flop that takes data from the other clock. SDFH has
# only QN, so every stage inverts.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set chains_by_clock [dict create core_clk [expr {$chain_count - 1}] host_clk 1]

proc is_buffer {inst} {
  regexp {^(BUFx|HB[0-9]|INVx|CKINVDC)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The port that clocks a net, through buffers and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[single_input $inst] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The flop that drives a pin, through buffers and inverters
proc source_flop {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_buffer $inst]} {
      return NULL
    }
    set net [[single_input $inst] getNet]
  }
  return NULL
}

# Whether a register's data comes from a register or macro of another clock
# within three logic cells, buffers and inverters aside. A reset carried between
# the domains passes a mux on its way, so the search does not stop at buffers.
proc crosses_clocks {inst clock} {
  set work [list [list [[$inst findITerm D] getNet] 0]]
  set seen [dict create]
  while {[llength $work]} {
    set work [lassign $work item]
    lassign $item net depth
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    set clock_pin [$source findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$source findITerm clk]
    }
    if {$clock_pin ne "NULL" && ![string match ICG* [[$source getMaster] getName]]} {
      if {[clock_port [$clock_pin getNet]] ne $clock} {
        return 1
      }
      continue
    }
    if {![is_buffer $source]} {
      incr depth
    }
    if {$depth > 3} continue
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend work [list [$iterm getNet] $depth]
      }
    }
  }
  return 0
}

# Flops by clock domain
set domain [dict create]
set flops_of [dict create core_clk {} host_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops_of $clock]} {
    utl::error FLW 301 "[$inst getName] is clocked from '$clock', not from core_clk or host_clk"
  }
  dict set domain $inst $clock
  dict lappend flops_of $clock $inst
}

# Synchronizer stages
# A first stage takes its data from the other clock. Its second stage is the
# one flop of its own clock that it drives, which follows it in the chain.
set follower [dict create]
set followed [dict create]
foreach inst [dict keys $domain] {
  if {[crosses_clocks $inst [dict get $domain $inst]]} {
    dict set follower $inst {}
  }
}
foreach inst [dict keys $domain] {
  set source [source_flop [$inst findITerm D]]
  if {$source ne "NULL" && [dict exists $follower $source] && [dict get $domain $source] eq [dict get $domain $inst]} {
    dict lappend follower $source $inst
  }
}
set first_stages [dict keys $follower]
dict for {inst stages} $follower {
  if {[llength $stages] == 1} {
    dict set followed [lindex $stages 0] $inst
  }
}
utl::info FLW 303 "[llength $first_stages] flops take data from the other clock, [dict size $followed] of them paired with their second stage"

# Chain order
# Each chain starts at the flop nearest its scan_in pin on the west edge and
# ends at the flop nearest its scan_out pin on the east edge, because the last
# flop's output is timed to scan_out in the functional mode as well. Only a
# flop that is no synchronizer stage may start or end a chain. The other flops
# are cut into horizontal strips of equal count, one a chain from south to
# north as the pins stand, and each strip is taken in columns 10 um wide from
# west to east, up and down in turn. A first stage and its second stage stay
# together as one unit.
set column [expr {10 * $dbu}]

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc take_nearest {pool_name point} {
  upvar $pool_name pool
  lassign $point px py
  set best_index -1
  set best 0
  set index 0
  foreach inst $pool {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best_index < 0 || $distance < $best} {
      set best_index $index
      set best $distance
    }
    incr index
  }
  set inst [lindex $pool $best_index]
  set pool [lreplace $pool $best_index $best_index]
  return $inst
}

set scan_index 0
dict for {clock count} $chains_by_clock {
  set free {}
  foreach inst [dict get $flops_of $clock] {
    if {![dict exists $follower $inst] && ![dict exists $followed $inst]} {
      lappend free $inst
    }
  }
  if {[llength $free] < 2 * $count} {
    utl::error FLW 304 "$clock has too few flops for $count chains"
  }
  set starts {}
  set ends {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$scan_index + $chain}]
    lappend starts [take_nearest free [pin_center [$block findBTerm "scan_in\[$index\]"]]]
    lappend ends [take_nearest free [pin_center [$block findBTerm "scan_out\[$index\]"]]]
  }

  set units {}
  foreach inst [concat $free [dict keys $follower]] {
    if {[dict get $domain $inst] ne $clock} continue
    set unit [list $inst]
    if {[dict exists $follower $inst] && [llength [dict get $follower $inst]] == 1} {
      lappend unit [lindex [dict get $follower $inst] 0]
    }
    lassign [$inst getLocation] x y
    lappend units [list $x $y $unit]
  }
  set units [lsort -integer -index 1 $units]
  set total 0
  foreach item $units {
    incr total [llength [lindex $item 2]]
  }
  set target [expr {double($total) / $count}]

  set unit_index 0
  set assigned 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip {}
    while {$unit_index < [llength $units] && ($assigned < ($chain + 1) * $target || $chain == $count - 1)} {
      set item [lindex $units $unit_index]
      lappend strip $item
      incr assigned [llength [lindex $item 2]]
      incr unit_index
    }
    set keyed {}
    foreach item $strip {
      lassign $item x y unit
      set band [expr {$x / $column}]
      lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] $unit]
    }
    set members [list [lindex $starts $chain]]
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend members {*}[lindex $item 2]
    }
    lappend members [lindex $ends $chain]

    set scan_in [$block findBTerm "scan_in\[$scan_index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$scan_index\]"]
      $scan_in connect $previous
    }
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The RTL ties scan_out low until the chain is stitched. The tie and the
    # buffers that served only this port go.
    set scan_out [$block findBTerm "scan_out\[$scan_index\]"]
    set net [$scan_out getNet]
    $scan_out disconnect
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads} break
      set driver [net_driver $net]
      odb::dbNet_destroy $net
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        break
      }
      if {![is_buffer $inst]} {
        utl::error FLW 305 "scan_out\[$scan_index\] is driven by [$inst getName], not by a tie cell"
      }
      set net [[single_input $inst] getNet]
      odb::dbInst_destroy $inst
    }
    $scan_out connect $previous
    utl::info FLW 306 "chain $scan_index on $clock: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
    incr scan_index
  }
}

# The scan_en tree's buffers were held through global placement, and repair
# may size them from here on.
foreach inst [$block getInsts] {
  if {[string match scan_enable_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
