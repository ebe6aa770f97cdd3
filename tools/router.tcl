# Router hook: options of laypnr's detailed_route beyond OpenROAD's, and its
# check of a routed database.

# Every route stops at the time limit of the settings. Nets at the markers of
# an ECO are routed first and may leave the tracks for off-grid macro pins.
proc router_options {kind {nets {}}} {
  set options [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
  if {$kind eq "markers"} {
    lappend options -first_nets $nets -spread_off_track
  }
  return $options
}

proc check_routing {report} {
  detailed_route -check_only -output_drc $report
}
