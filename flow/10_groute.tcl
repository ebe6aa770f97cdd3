source flow/route_common.tcl
load_stage 9_cts
read_built_constraints
set_dont_use $::env(DONT_USE_CELLS)

# ROUTING CAPACITY
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer $::env(ROUTE_ADJUST_[string toupper $layer])
}

# GLOBAL ROUTE
# On overflow the database is kept for a look at the congestion, and the
# stage fails.
if {[catch {global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
    -congestion_report_file [stage_path 10_groute_congestion.rpt]} result]} {
  write_db [stage_path 10_groute_overflow.odb]
  stage_fail "global route: $result"
}
estimate_parasitics -global_routing
report_stage groute-before-repair

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
if {[catch {check_placement -verbose -report_file_name [stage_path 10_groute_placement.rpt]} result]} {
  stage_fail "placement is not legal: $result"
}
if {[catch {global_route -end_incremental -congestion_report_file [stage_path 10_groute_congestion.rpt]} result]} {
  write_db [stage_path 10_groute_overflow.odb]
  stage_fail "incremental global route: $result"
}

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end > [stage_path 10_groute_setup.rpt]
report_checks -path_delay min -group_path_count 5 -format end > [stage_path 10_groute_hold.rpt]
report_stage groute
puts "groute: [router_violations [stage_path 10_groute_congestion.rpt]] gcell edges over the adjusted capacity"
puts "groute: [check_antennas] antenna violations left for the detailed route"

write_db [stage_path 10_groute.odb]
