# Repair on global-route parasitics
# Slew and capacitance first, then setup on the worst tenth of the failing
# endpoints with at most ten passes each, then hold. Hold repair may use the
# HB delay cells, as after the trees. The changed nets are routed again
# incrementally, so that the guides stored for detailed routing stay whole.

# Global route as routed
# The segments and the database let the repair below restart without routing
# again, which takes about two hours.
write_global_route_segments $::env(RESULTS_DIR)/5_1_grt_route.segments
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_route.odb
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
utl::info FLW 410 "hold endpoints [sta::endpoint_violation_count min], setup endpoints [sta::endpoint_violation_count max] on the global route before repair"
set ::clock_report_file $::env(REPORTS_DIR)/clock_arrivals_global_route_before.txt
source flow/clock_report.tcl

# Repair
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup -repair_tns 10 -max_passes 10
# Hold repair first keeps setup, and only what is left may cost setup. On
# the final revision's route at 3c56042 the first pass met hold with 598
# buffers and no setup loss. The committed stage, whose hold repair could
# cost setup from the start, went from -87 ps after setup repair to -217 ps.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
if {[sta::endpoint_violation_count min] > 0} {
  repair_timing_helper -hold -allow_setup_violations
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing

# Result after repair
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
set ::clock_report_file $::env(REPORTS_DIR)/clock_arrivals_global_route.txt
source flow/clock_report.tcl
