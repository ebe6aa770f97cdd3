source flow/common.tcl
load_stage 7_stitch
source flow/constraints.tcl
check_constraints [stage_path 8_detail_setup.rpt]
set_dont_use $::env(DONT_USE_CELLS)

# Buffer trees for the high-fanout nets (scan_en above all) and repair of
# slew, capacitance and fan-out, ahead of legalisation.
estimate_parasitics -placement
repair_design

detailed_placement
if {[catch {check_placement -verbose -report_file_name [stage_path 8_detail_placement.rpt]} result]} {
  stage_fail "placement is not legal: $result"
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
puts "detail: placement legal"

write_db [stage_path 8_detail.odb]
write_def [stage_path 8_detail.def]
write_verilog [stage_path 8_detail.v]
