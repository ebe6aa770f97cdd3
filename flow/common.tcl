# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef [concat $::env(PAD_LEF) $::env(MACRO_LEF)] { read_lef $lef }
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }

proc stage_path {name} { return $::env(STAGE_DIR)/$name }

# Loads the database of an earlier stage, with signals held to their layers.
proc load_stage {name} {
  read_db [stage_path $name.odb]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# A stage stops here on any fault that its own checks find.
proc stage_fail {message} {
  puts "STAGE FAIL: $message"
  exit 1
}
