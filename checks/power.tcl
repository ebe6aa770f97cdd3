# LIBRARIES AND LAYOUT
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# PARASITICS
# Extraction runs once a layout and leaves its SPEF for the other workloads.
set spef $::env(POWER_SPEF)
if {[file exists $spef]} {
  read_spef $spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(POWER_RULES)
  write_spef $spef.part
  file rename -force $spef.part $spef
}
if {![info exists ::env(POWER_SAIF)]} {
  exit
}

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
puts "POWER ANNOTATION BEGIN"
report_activity_annotation
puts "POWER ANNOTATION END"

# POWER
puts "POWER GROUPS BEGIN"
report_power -digits 6
puts "POWER GROUPS END"
puts "POWER MACROS BEGIN"
report_power -digits 6 -instances [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
puts "POWER MACROS END"
