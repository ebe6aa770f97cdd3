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

# PADS BY SUPPLY
# The pads draw from both supplies. For the I/O share the check runs a second
# session with a pad Liberty that keeps only the groups of iovdd and stops here.
set pads [get_cells -filter "ref_name =~ sg13g2_IOPad*"]
proc report_pads {pads} {
  puts "POWER PADS BEGIN"
  foreach pad $pads {
    puts "[get_full_name $pad] [get_property $pad ref_name]"
  }
  report_power -digits 6 -instances $pads
  puts "POWER PADS END"
}
if {[info exists ::env(POWER_PADS_ONLY)]} {
  report_pads $pads
  exit
}

# POWER
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
puts "POWER GROUPS BEGIN"
report_power -digits 6
puts "POWER GROUPS END"
puts "POWER MACROS BEGIN"
report_power -digits 6 -instances $macros
puts "POWER MACROS END"

# MACRO CLOCK PINS STOPPED
# The macros' access energy sits on their clock pins under enable conditions, which the
# tool weighs as if independent of the clock. The testbench counts those edges instead,
# so the report is repeated without the clock pins' activity.
set macro_clocks [get_pins -of_objects $macros -filter "lib_pin_name == A_CLK || lib_pin_name == A_BIST_CLK"]
set_power_activity -pins $macro_clocks -density 0 -duty 0
puts "POWER STOPPED PINS BEGIN"
foreach pin $macro_clocks {
  puts "[get_full_name $pin] [get_property $pin activity]"
}
puts "POWER STOPPED PINS END"
puts "POWER GROUPS STOPPED BEGIN"
report_power -digits 6
puts "POWER GROUPS STOPPED END"
puts "POWER MACROS STOPPED BEGIN"
report_power -digits 6 -instances $macros
puts "POWER MACROS STOPPED END"

# PADS
report_pads $pads
