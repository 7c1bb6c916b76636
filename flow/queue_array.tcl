# Descriptor-queue arrays
# Each bank of the record buffer's descriptor queue is 128 slots of 40 flops
# (a 32-bit span and an 8-bit match), each slot under its own two clock gates.
# Left to the placer, the flops gather by bit, so that every slot's gated
# clock and read select cross the whole bank, and the fourth pass overflowed
# there in global routing. We place each bank as an array instead: one slot a
# row, one bit a column, with a free row under each slot row for the read
# AND-OR gates. Each slot's clock gates stand in its row, the span gate among
# the span bits and the match gate beside the match bits. With the gates left
# to the placer, the fifth pass's first try put them past the arrays' east
# edges, and their enables and clock trees overflowed there. The cells are
# fixed for global placement and released after it (flow/post_global_place.tcl).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slots 128

proc macro_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 301 "macro $name not found"
  }
  return [$inst getBBox]
}

proc queue_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 302 "queue cell $name not found"
  }
  return $inst
}

# A slot's cells in row order
proc slot_cells {bank slot} {
  set prefix "u_recbuf.queue_bank\\\[$bank\\\].slot\\\[$slot\\\]"
  set cells {}
  for {set bit 31} {$bit >= 0} {incr bit -1} {
    lappend cells [queue_cell "$prefix.span\\\[$bit\\\]\$_DFF_P_"]
    if {$bit == 16} {
      lappend cells [queue_cell "$prefix.u_span_gate.u_cell"]
    }
  }
  lappend cells [queue_cell "$prefix.u_match_gate.u_cell"]
  for {set bit 7} {$bit >= 0} {incr bit -1} {
    lappend cells [queue_cell "$prefix.match\\\[$bit\\\]\$_DFF_P_"]
  }
  return $cells
}

# Rows by their lower edge, west to east
set rows_at [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}

proc row_under {rows_at y x0 x1} {
  if {![dict exists $rows_at $y]} {
    return NULL
  }
  foreach row [dict get $rows_at $y] {
    set box [$row getBBox]
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return $row
    }
  }
  return NULL
}

# Anchors from the record-buffer macros
# Bank 0 sits between the west and east macro groups and bank 1 east of the
# east group, in the north-east corner, both centered on the groups' height.
# In the fifth pass bank 1 stood under the east group and filled 69 um of the
# 87 um band between the north and south macro rows. The transition tables'
# outputs, the automaton state and the scan-enable tree then crossed it or
# squeezed under it, and global routing overflowed there (850 of its 1,199
# tracks after five passes), while bank 0 between the groups carried 108.
# No pin lies on the north edge, and the east group's pins face west.
set west_group [macro_box {u_recbuf.bank\[3\].u_sram.u_macro}]
set east_group_first [macro_box {u_recbuf.bank\[4\].u_sram.u_macro}]
set east_group_last [macro_box {u_recbuf.bank\[7\].u_sram.u_macro}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set widths [lmap inst [slot_cells 0 0] {[$inst getMaster] getWidth}]
set array_width [tcl::mathop::+ {*}$widths]
set array_height [expr {2 * $slots * $row_height}]

set core [$block getCoreArea]
set row_y0 [$core yMin]

proc snap {value origin pitch} {
  return [expr {$origin + (($value - $origin) / $pitch) * $pitch}]
}

set center_x0 [expr {([$west_group xMax] + [$east_group_first xMin]) / 2}]
set center_y0 [expr {([$west_group yMin] + [$west_group yMax]) / 2}]
set top(0) [snap [expr {$center_y0 + $array_height / 2}] $row_y0 $row_height]
set left(0) [snap [expr {$center_x0 - $array_width / 2}] [$core xMin] $site_width]

set center_y1 [expr {([$east_group_last yMin] + [$east_group_last yMax]) / 2}]
set top(1) [snap [expr {$center_y1 + $array_height / 2}] $row_y0 $row_height]
set left(1) [snap [expr {[$east_group_last xMax] + $halo + $site_width - 1}] [$core xMin] $site_width]

set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

foreach bank {0 1} {
  # Columns clear of the taps and endcaps in every slot row
  set blocked {}
  set x0 $left($bank)
  set y0 [expr {$top($bank) - $array_height}]
  foreach box $fixed_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by1 <= $y0 || $by0 >= $top($bank) || $bx1 <= $x0} continue
    lappend blocked [list $bx0 $bx1]
  }
  set columns {}
  set x $x0
  while {[llength $columns] < [llength $widths]} {
    set width [lindex $widths [llength $columns]]
    set clear 1
    foreach interval $blocked {
      lassign $interval bx0 bx1
      if {$x < $bx1 && $x + $width > $bx0} {
        set x [snap [expr {$bx1 + $site_width - 1}] [$core xMin] $site_width]
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend columns $x
      set x [expr {$x + $width}]
    }
  }

  # One slot a row
  set placed 0
  for {set slot 0} {$slot < $slots} {incr slot} {
    set y [expr {$top($bank) - (2 * $slot + 1) * $row_height}]
    set row [row_under $rows_at $y [lindex $columns 0] [expr {[lindex $columns end] + [lindex $widths end]}]]
    if {$row eq "NULL"} {
      utl::error FLW 303 "no row under slot $slot of queue bank $bank at y [expr {$y / double($dbu)}] um"
    }
    set orient [$row getOrient]
    foreach inst [slot_cells $bank $slot] x $columns {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr placed
    }
  }
  utl::info FLW 304 "queue bank $bank: $placed cells in [expr {$array_width / double($dbu)}] x [expr {$array_height / double($dbu)}] um from ([expr {[lindex $columns 0] / double($dbu)}], [expr {($top($bank) - $array_height) / double($dbu)}]) um"
}

# Room in the north channels
# The channels between neighbouring record-buffer macros on the north edge
# are about 5 um wide inside the halos, and both macros' data pins face them.
# Filled at global placement, they had no room left for the tree stage's hold
# cells, which then landed across a macro from their registers. Each such
# channel is kept at half density.
set north_banks {}
foreach inst [$block getInsts] {
  if {[string match {u_recbuf.bank*u_macro} [$inst getName]]} {
    lappend north_banks [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set north_banks [lsort -integer -index 0 $north_banks]
set channels 0
for {set i 1} {$i < [llength $north_banks]} {incr i} {
  lassign [lindex $north_banks [expr {$i - 1}]] west_x0 west_x1 west_y0 west_y1
  lassign [lindex $north_banks $i] east_x0 east_x1 east_y0 east_y1
  set gap [expr {$east_x0 - $west_x1}]
  if {$gap <= 0 || $gap > 12 * $dbu} continue
  set blockage [odb::dbBlockage_create $block $west_x1 $west_y0 $east_x0 $west_y1]
  $blockage setMaxDensity 50
  incr channels
}
utl::info FLW 307 "$channels north channels kept at half density"

# Mouths of the south channels
# Each dictionary faces its transition table across a channel, and the wires
# of both macros' pins leave it at its north end. The base's detailed route
# of a11a848 left all its 79 violations at the first channel's mouth, among
# key-hash cells packed against the table's north-west corner. Each mouth,
# from the dictionary's top to 12 um above the table's and 4 um to either
# side of the channel, is kept at SOUTH_MOUTH_DENSITY percent for global
# placement, and left free where that is 0.
set mouth_density $::env(SOUTH_MOUTH_DENSITY)
set south_macros {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name in {fakeram_256x64 fakeram7_64x256}} {
    set box [$inst getBBox]
    lappend south_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $master_name]
  }
}
set south_macros [lsort -integer -index 0 $south_macros]
set mouths 0
set mouth_reach [expr {4 * $dbu}]
set mouth_height [expr {12 * $dbu}]
for {set i 1} {$mouth_density > 0 && $i < [llength $south_macros]} {incr i} {
  lassign [lindex $south_macros [expr {$i - 1}]] west_x0 west_y0 west_x1 west_y1 west_master
  lassign [lindex $south_macros $i] east_x0 east_y0 east_x1 east_y1 east_master
  if {$west_master ne "fakeram_256x64" || $east_master ne "fakeram7_64x256"} continue
  if {$east_x0 - $west_x1 > 12 * $dbu} continue
  set blockage [odb::dbBlockage_create $block [expr {$west_x1 - $mouth_reach}] $west_y1 \
    [expr {$east_x0 + $mouth_reach}] [expr {$east_y1 + $mouth_height}]]
  $blockage setMaxDensity $mouth_density
  incr mouths
}
if {$mouth_density > 0} {
  if {$mouths != 4} {
    utl::error FLW 312 "found $mouths south channels, expected 4"
  }
  utl::info FLW 311 "$mouths south channel mouths kept at $mouth_density% density"
}

# SRAM stage registers beside their pins
# Each record-buffer bank's write stage registers drive its data and address
# pins directly, on the macro's side that faces a north channel. At half
# density the channels held only part of them, and global placement put 440
# of 1,088 beyond the next macro, so that their clock leaves and data nets
# ran round it. Each register is fixed for global placement in the channel,
# in the free place nearest its pin, and released after it
# (flow/post_global_place.tcl).
set occupied [dict create]
foreach fixed $fixed_boxes {
  lassign $fixed bx0 by0 bx1 by1
  if {$by1 <= [$west_group yMin] - $halo} continue
  for {set y [snap $by0 $row_y0 $row_height]} {$y < $by1} {incr y $row_height} {
    dict lappend occupied $y [list $bx0 $bx1]
  }
}

proc place_free {inst y x step limit} {
  upvar rows_at rows_at occupied occupied site_width site_width
  set width [[$inst getMaster] getWidth]
  set intervals [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
  for {} {($step > 0 && $x + $width <= $limit) || ($step < 0 && $x >= $limit)} {incr x [expr {$step * $site_width}]} {
    set row [row_under $rows_at $y $x [expr {$x + $width}]]
    if {$row eq "NULL"} continue
    set clear 1
    foreach interval $intervals {
      lassign $interval bx0 bx1
      if {$x < $bx1 && $x + $width > $bx0} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return 1
  }
  return 0
}

set seeded 0
set unseeded {}
foreach macro [$block getInsts] {
  if {![regexp {^u_recbuf\.bank\\\[(\d)\\\]\.u_sram\.u_macro$} [$macro getName] -> bank]} continue
  set box [$macro getBBox]
  set prefix "u_recbuf.bank\\\[$bank\\\].u_sram"
  set pairs {}
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend pairs "$prefix.stage_data\\\[$bit\\\]\$_DFF_P_" "wd_in\[$bit\]"
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend pairs "$prefix.stage_address\\\[$bit\\\]\$_DFF_P_" "addr_in\[$bit\]"
  }
  foreach {name pin_name} $pairs {
    set inst [$block findInst $name]
    set pin [$macro findITerm $pin_name]
    if {$inst eq "NULL" || $pin eq "NULL"} {
      utl::error FLW 309 "stage register $name or pin $pin_name of bank $bank not found"
    }
    set pin_box [$pin getBBox]
    set y [snap [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $row_y0 $row_height]

    # Nearest free place, row by row away from the pin's row
    if {[$pin_box xMin] <= [$box xMin]} {
      set x [snap [expr {[$box xMin] - $halo - [[$inst getMaster] getWidth]}] [$core xMin] $site_width]
      set step -1
      set limit [expr {[$box xMin] - 12 * $dbu}]
    } else {
      set x [snap [expr {[$box xMax] + $halo + $site_width - 1}] [$core xMin] $site_width]
      set step 1
      set limit [expr {[$box xMax] + 12 * $dbu}]
    }
    set placed_here 0
    for {set distance 0} {$distance <= 40 && !$placed_here} {incr distance} {
      foreach sign [expr {$distance ? {1 -1} : {1}}] {
        set row_y [expr {$y + $sign * $distance * $row_height}]
        if {[place_free $inst $row_y $x $step $limit]} {
          set placed_here 1
          break
        }
      }
    }
    if {$placed_here} {
      incr seeded
    } else {
      lappend unseeded $name
    }
  }
}
utl::info FLW 310 "$seeded SRAM stage registers fixed beside their pins for global placement, [llength $unseeded] left to the placer"
