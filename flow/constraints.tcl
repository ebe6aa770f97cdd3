# Reads the constraints of one mode (the functional one unless sdc_file is
# set) and stops on any query that matches nothing, which the timer would
# only warn of.
if {![info exists sdc_file]} { set sdc_file $::env(FUNC_SDC) }
set constraint_queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $constraint_queries {
  rename $query ::plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::plain_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      stage_fail "constraint matches nothing: QUERY $args"
    }
    return $found
  }]
}
read_sdc $sdc_file
foreach query $constraint_queries {
  rename $query {}
  rename ::plain_$query $query
}
source $::env(RC_SETUP)

# Unconstrained endpoints, ports without delays, unclocked registers and
# loops stop the stage.
proc check_constraints {report} {
  check_setup -verbose > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {[string match *Warning* $text]} {
    puts $text
    stage_fail "constraints leave gaps, see $report"
  }
}
