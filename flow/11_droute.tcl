source flow/route_common.tcl
load_stage 10_groute
read_built_constraints

# DETAILED ROUTE
detailed_route -output_drc [stage_path 11_droute_drc.rpt] -or_seed $::env(ROUTE_SEED) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 \
  {*}[router_options route]
puts "droute: [router_violations [stage_path 11_droute_drc.rpt]] router violations, [check_antennas] antenna violations"

write_db [stage_path 11_droute.odb]

# TIMING ON EXTRACTED WIRES
# Extraction comes after the database is written, because it drops the
# router's patches.
extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
report_checks -path_delay max -group_path_count 5 -format end > [stage_path 11_droute_setup.rpt]
report_checks -path_delay min -group_path_count 5 -format end > [stage_path 11_droute_hold.rpt]
report_stage droute
