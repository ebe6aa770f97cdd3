source flow/route_common.tcl
load_stage 11_droute
read_built_constraints

# ANTENNAS
# Each repair reroutes the nets that it touched, and a second round takes
# what the first one left.
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas -report_file [stage_path 12_finish_antenna.rpt]]
  puts "finish: round $round, $violations antenna violations"
  if {!$violations} break
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  detailed_route -output_drc [stage_path 12_finish_drc.rpt] -or_seed $::env(ROUTE_SEED) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 \
    {*}[router_options route]
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
if {[catch {check_placement -verbose -report_file_name [stage_path 12_finish_placement.rpt]} result]} {
  stage_fail "placement is not legal: $result"
}
check_routing [stage_path 12_finish_drc.rpt]
puts "finish: [router_violations [stage_path 12_finish_drc.rpt]] router violations, [check_antennas] antenna violations"

# FINAL VIEWS
# Written before extraction, which drops the router's patches.
write_db [stage_path 12_finish.odb]
write_def [stage_path 12_finish.def]
write_verilog [stage_path 12_finish.v]

extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
report_checks -path_delay max -group_path_count 5 -format end > [stage_path 12_finish_setup.rpt]
report_checks -path_delay min -group_path_count 5 -format end > [stage_path 12_finish_hold.rpt]
report_stage finish
