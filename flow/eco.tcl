utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extracted parasitics at each corner
# The kit has one set of extraction rules, so both corners read the same SPEF.
# RCX keeps its results in the database: they are dropped before each
# extraction and before the database is written, as the final report writes
# its database before it extracts.
define_process_corner -ext_model_index 0 X

proc drop_extraction {} {
  foreach net [[ord::get_db_block] getNets] {
    $net destroyParasitics
  }
}

# RCX rewrites every routed wire in its own order and drops the router's
# patches, and the router then reads those nets as broken. Each wire is kept
# as the net's global wire during extraction and put back after it.
proc extract_at_corners {spef} {
  set block [ord::get_db_block]
  drop_extraction
  set routed {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      [odb::dbWire_create $net 1] append $wire
      lappend routed $net
    }
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  drop_extraction
  foreach net $routed {
    odb::dbWire_destroy [$net getWire]
    set kept [$net getGlobalWire]
    [odb::dbWire_create $net 0] append $kept
    odb::dbWire_destroy $kept
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc timing_figures {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      dict set figures "$check WNS $corner (ps)" \
        [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]]
      dict set figures "$check TNS $corner (ps)" \
        [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
    }
  }
  dict set figures "slew violations" [sta::max_slew_violation_count]
  dict set figures "capacitance violations" [sta::max_capacitance_violation_count]
  return $figures
}

proc report_lines {lines} {
  set channel [open $::env(REPORTS_DIR)/5_2_eco.rpt w]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
}

extract_at_corners $::env(OBJECTS_DIR)/5_2_eco_before.spef
set before [timing_figures]
dict for {name value} $before {
  puts [format "ECO before: %-28s %12s" $name $value]
}

# Router violations before the ECO, from the routing stage's report
# The routing stage stops before the router's end (DETAILED_ROUTE_END_ITERATION),
# so the ECO routes whenever that report is missing or lists a violation.
set violations_before n/a
if {[file exists $::env(REPORTS_DIR)/5_route_drc.rpt]} {
  set violations_before 0
  set channel [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations_before
    }
  }
  close $channel
}
set routed_clean [expr {$violations_before eq "0"}]
puts [format "ECO before: %-28s %12s" "router violations" $violations_before]

# Nothing to fix
set failing {}
dict for {name value} $before {
  if {[string match "* WNS *" $name] && $value < 0} {
    lappend failing $name
  } elseif {[string match "* violations" $name] && $value > 0} {
    lappend failing $name
  }
}
if {!$routed_clean} {
  lappend failing "router violations"
}
if {![llength $failing]} {
  report_lines [concat {"ECO: timing, slew, capacitance and the route are clean, 5_2_route.odb is left unchanged"} \
    [lmap {name value} $before {format "%-28s %12s" $name $value}]]
  exit
}
utl::info FLW 501 "ECO repairs [join $failing {, }]"

# Netlist before repair
# A cell's footprint is its size with the shapes of its pins and of its
# routing-layer obstructions. The kit's three threshold voltages share one
# footprint and differ only in their implant layers, so a threshold-voltage
# swap keeps the cell in place and its nets keep their wires.
proc box_layer {box} {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    return [$layer getName]
  }
  return [[$box getTechVia] getName]
}

proc footprint {master} {
  global footprints
  set name [$master getName]
  if {[info exists footprints($name)]} {
    return $footprints($name)
  }
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [box_layer $box] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} continue
    lappend shapes [list OBS [box_layer $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set footprints($name) [lsort $shapes]
  return $footprints($name)
}

proc net_pins {block} {
  set pins_of [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [footprint [$inst getMaster]] [$inst getOrient] {*}[$inst getLocation]]
    }
    dict set pins_of [$net getName] [lsort $pins]
  }
  return $pins_of
}

set masters_before [dict create]
set footprints_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set footprints_before [$inst getName] [footprint [$inst getMaster]]
}
set pins_before [net_pins $block]

# Incremental global routing
# The flow's hook sets the layer adjustments. The global route may hold
# overflow, and an incremental route without -allow_congestion then leaves no
# routes behind.
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental -allow_congestion

# Slew and capacitance
# Repaired against the limits themselves: the parasitics are extracted, so the
# flow's margins for estimated wires would only enlarge the patch. Nets that the
# repair changes are timed without wire parasitics until they are extracted
# again (EST-0027).
repair_design -verbose

# Setup, then hold
# Setup repair is bounded by its passes and by the flow's slack target
# (SETUP_SLACK_MARGIN) and endpoint share (TNS_END_PERCENT). Hold comes last,
# so that sizing for setup does not undo it, and is bounded by a buffer share.
# The resizer stops at that share with an error, which is caught here.
# Setup repair only sizes cells. On a routed database its buffering moves stop
# the run (RSZ-0074, GRT-0013), and a pin swap leaves the extracted parasitics
# on the wrong pins.
repair_timing_helper -setup -max_passes $::env(ECO_SETUP_PASSES) -sequence vt_swap,sizeup
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)} message]} {
  utl::warn FLW 502 "hold repair stopped: $message"
}

# Cells added, removed, resized and swapped in threshold voltage
set added 0
set resized 0
set swapped 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $footprints_before $name] ne [footprint [$inst getMaster]]} {
    incr resized
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
set removed 0
foreach name [dict keys $masters_before] {
  if {![dict exists $present $name]} {
    incr removed
  }
}
utl::info FLW 503 "repair added $added cells, removed $removed, resized $resized and swapped $swapped in threshold voltage"
if {$added + $removed + $resized + $swapped == 0 && $routed_clean} {
  report_lines [list "ECO: repair changed no cell, 5_2_route.odb is left unchanged"]
  exit
}

# Legalization of new and resized cells
# Every other placed cell, swapped ones included, is LOCKED while the placer
# runs, so that only new and resized cells move, and PLACED again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $footprints_before $name]
      && [dict get $footprints_before $name] eq [footprint [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
utl::info FLW 504 "[llength $locked] cells held in place"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Global route of the changed nets
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set global_output [utl::teeStringEnd]
set overflow [expr {[string first GRT-0115 $global_output] >= 0 ? "yes" : "no"}]
if {$overflow eq "yes"} {
  utl::warn FLW 508 "the incremental global route left overflow, so some nets follow detoured guides"
}

# Wires of changed nets
# A net whose pins were connected, disconnected, resized or moved loses its
# whole wire. New nets have none. Wires are removed only after the
# incremental global route: the global router counts every wire as used
# tracks when it starts, and a wire removed before -end_incremental keeps its
# tracks, so the nets routed again detoured round congestion that was not
# there.
set pins_after [net_pins $block]
set rerouted 0
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 505 "$rerouted nets are routed again"

# Scan-enable nets of the descriptor queue
# On the thirteenth pass the ECO's route stopped four times with DRT-1231,
# each time on the SE pin of a queue-array flop beside new cells, on a net
# that the ECO had not changed and the router then tore up. No such pin
# stopped the route again once its net had lost its wire, so these nets lose
# their wires before the detailed route.
set scan_nets {}
foreach inst [$block getInsts] {
  if {![string match {u_recbuf.queue_bank*} [$inst getName]]} continue
  set pin [$inst findITerm SE]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  dict set scan_nets [[$pin getNet] getName] [$pin getNet]
}
dict for {name net} $scan_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 507 "[dict size $scan_nets] scan-enable nets of the descriptor queue are routed again"

# Detailed routing
# Arguments as in the flow's detailed routing stage, but for its last
# iteration, which is the ECO's own (ECO_ROUTE_END_ITERATION). On a routed database
# the router routes the nets without wires first and leaves routed nets alone
# in its first iterations.
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
} else {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  lappend route_args -verbose 1
}
lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)

# The router can still stop with DRT-1231 on a pin elsewhere. The nets of the
# pins that it names lose their wires and the route runs again.
set attempts 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  incr attempts
  if {![llength $pins] || $attempts > 8} {
    error $message
  }
  set unrouted 0
  foreach {line pin_name} $pins {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  utl::warn FLW 506 "detailed route stopped on [expr {[llength $pins] / 2}] pins without access, $unrouted of their nets are routed again"
}
set violations_after [drt::detailed_route_num_drvs]
if {![design_is_routed]} {
  error "Design has unrouted nets."
}

extract_at_corners $::env(OBJECTS_DIR)/5_2_eco_after.spef
set after [timing_figures]

set lines [list [format "%-28s %12s %12s" "" before after]]
dict for {name value} $before {
  lappend lines [format "%-28s %12s %12s" $name $value [dict get $after $name]]
}
lappend lines [format "%-28s %12s %12s" "router violations" $violations_before $violations_after]
lappend lines [format "%-28s %12s %12s" "cells added" "" $added]
lappend lines [format "%-28s %12s %12s" "cells removed" "" $removed]
lappend lines [format "%-28s %12s %12s" "cells resized" "" $resized]
lappend lines [format "%-28s %12s %12s" "threshold-voltage swaps" "" $swapped]
lappend lines [format "%-28s %12s %12s" "nets routed again" "" $rerouted]
lappend lines [format "%-28s %12s %12s" "global route overflow" "" $overflow]
report_lines $lines

drop_extraction
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
