source flow/route_common.tcl
load_stage 12_finish
read_built_constraints
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
report_stage eco-before

# REPAIR ON EXTRACTED WIRES
# Only new and resized cells may move, so the rest of the routing stands.
remove_fillers
set before {}
foreach instance [$block getInsts] {
  dict set before [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation]]
}
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)

# Cells that the repair left alone are locked while the new and resized ones
# are legalized.
set held {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[$instance getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [[$instance getMaster] getName] [$instance getLocation]]} {
    $instance setPlacementStatus LOCKED
    lappend held $instance
  }
}
detailed_placement
foreach instance $held { $instance setPlacementStatus PLACED }
global_route -end_incremental
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [llength $held] held in place"

# ROUTE AND FILL AGAIN
detailed_route -output_drc [stage_path eco_drc.rpt] -or_seed $::env(ROUTE_SEED) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
set violations [check_antennas]
if {$violations} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  detailed_route -output_drc [stage_path eco_drc.rpt] -or_seed $::env(ROUTE_SEED) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
if {[catch {check_placement -verbose -report_file_name [stage_path eco_placement.rpt]} result]} {
  stage_fail "placement is not legal: $result"
}
detailed_route -check_only -output_drc [stage_path eco_drc.rpt]
puts "eco: [router_violations [stage_path eco_drc.rpt]] router violations, [check_antennas] antenna violations"

write_db [stage_path eco.odb]
write_def [stage_path eco.def]
write_verilog [stage_path eco.v]

extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
report_checks -path_delay max -group_path_count 5 -format end > [stage_path eco_setup.rpt]
report_checks -path_delay min -group_path_count 5 -format end > [stage_path eco_hold.rpt]
report_stage eco
