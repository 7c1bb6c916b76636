# After the clock trees

# Port budgets against the built trees
# SDC_FILE is unset at this stage, so the flow passes the constraints as JPF_FLOW_SDC.
set ::clock_tree_built 1
source $::env(JPF_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Trunk rules
# The builder gives a non-default rule to the root net of every tree, the 583
# clock gates' trees among them. Only the trunks of the three main trees keep
# it. Repair runs without rules, since it stopped with ODB-0445 on earlier
# builds that had them, and they are put back on the trunks at the end.
set ::trunk_rules {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  if {[regexp {^(clknet_[0-9_]+_)?(core_clk|core_clk_regs|host_clk)$} [$net getName]]} {
    lappend ::trunk_rules $net $rule
  }
  $net setNonDefaultRule NULL
}
utl::info FLW 405 "[expr {[llength $::trunk_rules] / 2}] trunk nets keep their non-default rule"

# Slow leaves
# Sign-off's clock slew bar is 60 ps at TT. Leaf nets whose sinks spread over
# 50 um or more (the predicates' constant registers, the SRAM clocks) read up
# to 143 ps at SS on the built tree. Each leaf net with a sink over 60 ps at SS
# is split in two halves by distance from its driver, each half behind a new
# buffer at its centre, so that the sinks of one leaf stay level. This runs
# for up to three rounds. Buffering every clock wire over 40 um instead
# (repair_clock_nets) also lengthened the trunks, and the registers' arrivals
# then spread over 107 ps rather than 44 ps.
set ::leaf_block [ord::get_db_block]
set ::leaf_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::leaf_index 0

proc leaf_driver {net loads x y} {
  set buffer [odb::dbInst_create $::leaf_block $::leaf_buffer "clock_leaf_buffer_$::leaf_index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  set output [odb::dbNet_create $::leaf_block "clock_leaf_net_$::leaf_index"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  incr ::leaf_index
}

proc leaf_centre {entries} {
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  return [list [expr {round($sum_x / [llength $entries])}] [expr {round($sum_y / [llength $entries])}]]
}

for {set round 1} {$round <= 3} {incr round} {
  set slow_leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > 60.0} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict set slow_leaves [$net getName] $net
    }
  }
  utl::info FLW 408 "round $round: [dict size $slow_leaves] clock leaves with a sink over 60 ps"
  if {[dict size $slow_leaves] == 0} break

  dict for {name net} $slow_leaves {
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set by_distance {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend by_distance [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
    }
    set by_distance [lsort -real -index 0 $by_distance]

    # A single sink gets its buffer halfway along the wire.
    if {[llength $by_distance] == 1} {
      lassign [leaf_centre $by_distance] x y
      leaf_driver $net $loads [expr {round(($x + $driver_x) / 2.0)}] [expr {round(($y + $driver_y) / 2.0)}]
      continue
    }
    set half [expr {[llength $by_distance] / 2}]
    foreach part [list [lrange $by_distance 0 [expr {$half - 1}]] [lrange $by_distance $half end]] {
      leaf_driver $net [lmap entry $part {lindex $entry 3}] {*}[leaf_centre $part]
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 409 "$::leaf_index clock leaf buffers added"

# Tree as built
set ::clock_report_file $::env(REPORTS_DIR)/clock_arrivals_tree.txt
source flow/clock_report.tcl
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Gated branches balanced
source flow/clock_balance.tcl
set ::clock_report_file $::env(REPORTS_DIR)/clock_arrivals.txt
source flow/clock_report.tcl

# Scan chains reordered by leaf
source flow/scan_restitch.tcl
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
utl::info FLW 406 "hold endpoints [sta::endpoint_violation_count min], setup endpoints [sta::endpoint_violation_count max] before repair"

# Setup repair
# The worst tenth of the failing endpoints with at most ten passes each, as
# after placement.
repair_timing_helper -setup -repair_tns 10 -max_passes 10
detailed_placement

# Hold repair
# Hold is repaired even where that costs setup, because a hold miss fails at
# every frequency. The bound of 10% of the instances is a guard against a
# runaway repair. Before the chains were reordered by leaf it was reached at
# 17,420 buffers with 3,340 endpoints left.
# The platform bars the HB delay cells along with every weak cell. They give
# several times a buffer's hold delay for their area, so hold repair alone may
# use them, which keeps its buffers out of the crowded queue arrays.
estimate_parasitics -placement
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
if {[catch {repair_timing_helper -hold -allow_setup_violations -max_buffer_percent 10} message]} {
  utl::warn FLW 404 "hold repair stopped: $message"
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach {net rule} $::trunk_rules {
  $net setNonDefaultRule $rule
}

# Result after repair
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
utl::info FLW 407 "hold endpoints [sta::endpoint_violation_count min], setup endpoints [sta::endpoint_violation_count max] after repair"
report_clock_skew -setup
report_clock_skew -hold
