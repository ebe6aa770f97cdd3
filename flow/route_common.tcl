# LIBRARIES AT BOTH CORNERS
# Timing repair after the tree sees setup at the slow corner and hold at the
# fast one in one session, as sign-off does corner by corner.
define_corners slow fast
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef [concat $::env(PAD_LEF) $::env(MACRO_LEF)] { read_lef $lef }
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }

proc stage_path {name} { return $::env(STAGE_DIR)/$name }

proc load_stage {name} {
  read_db [stage_path $name.odb]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc stage_fail {message} {
  puts "STAGE FAIL: $message"
  exit 1
}

# Constraints after the tree, with port delays against the mean arrival at
# the registers. Repair also sees the shift mode, where the two core clocks
# are timed as one and the paths between them have hold checks.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  set_mode func
  source flow/constraints.tcl
  set_propagated_clock [all_clocks]

  read_sdc -mode shift $::env(SHIFT_SDC)
  set_mode shift
  set_propagated_clock [all_clocks]
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
  set_mode func
}

proc report_stage {stage} {
  set block [ord::get_db_block]
  set figures {}
  foreach {name command side} {setup_wns worst_slack_cmd max setup_tns total_negative_slack_cmd max \
      hold_wns worst_slack_cmd min hold_tns total_negative_slack_cmd min} {
    lappend figures $name [format %.3f [expr {[sta::$command $side] * 1e9}]]
  }
  puts "$stage: $figures instances [llength [$block getInsts]]"
  report_design_area
}

# ROUTER HOOK
# Options that only the project's router takes, and its check of a routed
# database, come from the hook that the tool layer names. Without one the
# route runs on the plain options and the check stops the stage.
proc router_options {kind {nets {}}} { return {} }
proc check_routing {report} { stage_fail "no router hook to check the routing into $report" }
if {[info exists ::env(ROUTER_HOOK)] && $::env(ROUTER_HOOK) ne ""} {
  source $::env(ROUTER_HOOK)
}

# Markers in a report of the router's checker.
proc router_violations {report} {
  if {![file exists $report]} { return 0 }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
