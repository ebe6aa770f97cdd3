# LIBRARIES OF ONE CORNER
# Each corner's timing view is written in a session of its own, so that no
# other corner's delays reach it.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef [concat $::env(PAD_LEF) $::env(MACRO_LEF)] { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }

proc stage_path {name} { return $::env(STAGE_DIR)/$name }
proc stage_fail {message} {
  puts "STAGE FAIL: $message"
  exit 1
}
read_db [stage_path $::env(FINAL_STAGE).odb]

# CONSTRAINTS
# The view carries the clock tree's delays. The driving cells of the
# constraints name the slow library and count into every arc, so the view is
# written from a copy without them.
set source [open $::env(FUNC_SDC)]
set copy_path $::env(VIEW_DIR)/view_$::env(VIEW_CORNER).sdc
set copy [open $copy_path w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
}
close $source
close $copy
set sdc_file $copy_path
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# The kit's extraction rules hold one nominal corner, so every view reads
# the same extraction.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)

# VIEWS
set name $::env(DESIGN_TOP)
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) $::env(VIEW_DIR)/${name}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "typ"} {
  write_spef $::env(VIEW_DIR)/$name.spef
  write_sdc -no_timestamp $::env(VIEW_DIR)/${name}_func.sdc
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
puts "views: $::env(VIEW_CORNER) written to $::env(VIEW_DIR)"
