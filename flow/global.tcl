source flow/common.tcl
load_stage 5_scan
source flow/constraints.tcl
check_constraints [stage_path 6_global_setup.rpt]
set_dont_use $::env(DONT_USE_CELLS)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
puts "global: [llength [[ord::get_db_block] getInsts]] instances placed at density $::env(PLACE_DENSITY)"

write_db [stage_path 6_global.odb]
