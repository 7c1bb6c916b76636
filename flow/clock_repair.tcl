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

# Long clock wires
# Sign-off's clock slew bar is 60 ps at TT. The fourth pass left leaf nets of
# the configuration and predicate constants' gated trees and of the SRAM
# clocks up to 70 um long, and 69 register clock pins over 80 ps at SS. On its
# tree this step put 409 buffers into 268 nets at 35 um, and we take 40.
repair_clock_nets -max_wire_length 40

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
