# Macro rows, process-monitor keep-out and pins, placed from the data flow.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

proc macros_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
      utl::error FLW 101 "[$inst getName] has no index in its name"
    }
    lappend found [list $index $inst]
  }
  if {[llength $found] != $count} {
    utl::error FLW 102 "found [llength $found] instances of $master_name, expected $count"
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Keep-out
# The monitor sits 40% across from the west and 55% up, and its halo is part of the blockage.
set keepout_side [expr {$::env(KEEPOUT_SIZE) + 2 * $::env(KEEPOUT_HALO)}]
set keepout_x0 [expr {$core_x0 + 0.40 * $core_width - $keepout_side / 2.0}]
set keepout_y0 [expr {$core_y0 + 0.55 * $core_height - $keepout_side / 2.0}]
set keepout_x1 [expr {$keepout_x0 + $keepout_side}]
set keepout_y1 [expr {$keepout_y0 + $keepout_side}]
set keepout [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

create_blockage -region $keepout
foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
    [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
}

# Cut the rows at the keep-out, so that tapcell closes each part with endcaps.
# A row is cut too when only its rail comes within spacing of the obstruction,
# because pdngen then drops that rail across the keep-out and the row's cells
# there lose their supply. The rails lie on the row edges, and we allow twice
# the M1 spacing.
set cut_x0 [expr {round($keepout_x0 * $dbu)}]
set cut_x1 [expr {round($keepout_x1 * $dbu)}]
set cut_y0 [expr {round($keepout_y0 * $dbu)}]
set cut_y1 [expr {round($keepout_y1 * $dbu)}]
set rail_layer [$tech findLayer M1]
set rail_reach [expr {[$rail_layer getWidth] / 2 + 2 * [$rail_layer getSpacing]}]
set crossed {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] + $rail_reach >= $cut_y0 && [$box yMin] - $rail_reach <= $cut_y1 && [$box xMax] > $cut_x0 && [$box xMin] < $cut_x1} {
    lappend crossed $row
  }
}
foreach row $crossed {
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set pitch [$row getSpacing]
  set box [$row getBBox]
  lassign [$row getOrigin] row_x row_y
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($cut_x0 - $row_x) / $pitch}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $pitch
  }
  set east_x [expr {$row_x + (($cut_x1 - $row_x + $pitch - 1) / $pitch) * $pitch}]
  set east_sites [expr {($row_end - $east_x) / $pitch}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $pitch
  }
}

# Record buffer along the north edge
# Two groups of four, either side of the keep-out's column. In each pair the
# west macro is mirrored, so both face their pins into the channel between them.
set recbuf [macros_of fakeram_256x128 8]
set recbuf_master [[lindex $recbuf 0] getMaster]
set recbuf_width [expr {[$recbuf_master getWidth] / double($dbu)}]
set recbuf_height [expr {[$recbuf_master getHeight] / double($dbu)}]
set north_channel 9.0
set group_width [expr {4 * $recbuf_width + 2 * $north_channel}]
set recbuf_y [expr {$core_y1 - $recbuf_height}]
set clearance [expr {$keepout_x0 - $core_x0 - $group_width}]
if {$clearance < 0} {
  utl::error FLW 103 "record-buffer group is [format %.2f [expr {-$clearance}]] um wider than the room west of the keep-out"
}
set group_x [list $core_x0 [expr {$keepout_x1 + $clearance}]]
foreach group {0 1} {
  set x [lindex $group_x $group]
  foreach pair {0 1} {
    set base [expr {4 * $group + 2 * $pair}]
    place_at [lindex $recbuf $base] $x $recbuf_y MY
    set x [expr {$x + $recbuf_width + $north_channel}]
    place_at [lindex $recbuf [expr {$base + 1}]] $x $recbuf_y R0
    set x [expr {$x + $recbuf_width}]
  }
}

# Dictionaries and transition tables along the south edge
# Each dictionary stands mirrored west of its table, pins facing across one
# channel. The row ends at the east edge and leaves its slack on the west, where
# the storage pins come in.
set dictionaries [macros_of fakeram_256x64 4]
set tables [macros_of fakeram7_64x256 4]
set dict_width [expr {[[[lindex $dictionaries 0] getMaster] getWidth] / double($dbu)}]
set trans_width [expr {[[[lindex $tables 0] getMaster] getWidth] / double($dbu)}]
set south_channel 10.0
set row_width [expr {4 * ($dict_width + $south_channel + $trans_width)}]
set x [expr {$core_x1 - $row_width}]
if {$x < $core_x0} {
  utl::error FLW 104 "south macro row is [format %.2f [expr {$core_x0 - $x}]] um too wide"
}
foreach d $dictionaries t $tables {
  place_at $d $x $core_y0 MY
  set x [expr {$x + $dict_width + $south_channel}]
  place_at $t $x $core_y0 R0
  set x [expr {$x + $trans_width}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Pins
# The order file lists each edge's pins from south to north. They are spread
# evenly over the part of the edge that no macro stands within 5 um of, and
# alternate between M4 and M6.
set edge_reach 5.0
set corner_inset 1.0
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]

proc expand_pin_names {pattern} {
  set block [ord::get_db_block]
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> base from to]} {
    set step [expr {$from <= $to ? 1 : -1}]
    set names {}
    for {set i $from} {$i != $to + $step} {incr i $step} {
      lappend names "$base\[$i\]"
    }
  } else {
    set names [list $pattern]
  }
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 105 "pin order names $name, which is not a port of [$block getName]"
    }
  }
  return $names
}

proc free_spans {side low high reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$side eq "west"} {
      set distance [expr {([$box xMin] - [$core xMin]) / double($dbu)}]
    } else {
      set distance [expr {([$core xMax] - [$box xMax]) / double($dbu)}]
    }
    if {$distance < $reach} {
      lappend blocked [list [expr {[$box yMin] / double($dbu) - $reach}] [expr {[$box yMax] / double($dbu) + $reach}]]
    }
  }
  set spans {}
  set start $low
  foreach span [lsort -real -index 0 $blocked] {
    lassign $span y0 y1
    if {$y0 > $start} {
      lappend spans [list $start [expr {min($y0, $high)}]]
    }
    set start [expr {max($start, $y1)}]
  }
  if {$start < $high} {
    lappend spans [list $start $high]
  }
  return $spans
}

proc on_track {layer_name y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  lassign [$grid getGridPatternY 0] origin count step
  set index [expr {round(($y * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

set order {}
set placed {}
set file [open $::env(PIN_ORDER_FILE)]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set side [lindex $line 0]
  foreach pattern [lrange $line 1 end] {
    foreach name [expand_pin_names $pattern] {
      dict lappend order $side $name
    }
  }
}
close $file

set pin_layers {M4 M6}
foreach side [dict keys $order] {
  set names [dict get $order $side]
  set spans [free_spans $side [expr {$core_y0 + $corner_inset}] [expr {$core_y1 - $corner_inset}] $edge_reach]
  set free 0.0
  foreach span $spans {
    set free [expr {$free + [lindex $span 1] - [lindex $span 0]}]
  }
  set spacing [expr {$free / [llength $names]}]
  set x [expr {$side eq "west" ? $die_x0 : $die_x1}]
  utl::info FLW 106 "[llength $names] pins on the $side edge over [format %.1f $free] um, [format %.3f $spacing] um apart"
  set along [expr {$spacing / 2}]
  set span_index 0
  set i 0
  foreach name $names {
    while {$along > [lindex $spans $span_index 1] - [lindex $spans $span_index 0]} {
      set along [expr {$along - ([lindex $spans $span_index 1] - [lindex $spans $span_index 0])}]
      incr span_index
    }
    set layer_name [lindex $pin_layers [expr {$i % 2}]]
    set width [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
    set y [on_track $layer_name [expr {[lindex $spans $span_index 0] + $along}]]
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] \
      -pin_size [list 0.2 $width] -force_to_die_boundary
    lappend placed $name
    set along [expr {$along + $spacing}]
    incr i
  }
}

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    utl::error FLW 107 "port [$bterm getName] is missing from the pin order"
  }
}
