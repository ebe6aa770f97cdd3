source flow/route_common.tcl
load_stage 12_finish
read_built_constraints
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
report_stage eco-before

# REPAIR ON EXTRACTED WIRES
# Only new and resized cells may move, so the rest of the routing stands.
remove_fillers
set before {}
foreach instance [$block getInsts] {
  dict set before [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation]]
}
global_route -start_incremental

# ROUTER MARKERS
# A marker's nets lose their wires, and so do the nets on macro pins within
# reach of it, so that the router finds another way to the crowded pin row.
proc unroute_markers {report reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set marked {}
  set file [open $report]
  set text [read $file]
  close $file
  foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL"} { stage_fail "marker net $source is not in the block" }
      dict set marked [$net getName] $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        foreach neighbour [$inst getITerms] {
          set pin_net [$neighbour getNet]
          if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} continue
          set pin [$neighbour getBBox]
          if {[$pin xMax] >= [lindex $box 0] - $reach && [$pin xMin] <= [lindex $box 2] + $reach &&
              [$pin yMax] >= [lindex $box 1] - $reach && [$pin yMin] <= [lindex $box 3] + $reach} {
            dict set marked [$pin_net getName] $pin_net
          }
        }
      }
    }
  }
  foreach net [dict values $marked] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  return [dict keys $marked]
}

set marked [unroute_markers [stage_path 12_finish_drc.rpt] 3]
puts "eco: [llength $marked] nets at router markers unrouted"

repair_design
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)

# Cells that the repair left alone are locked while the new and resized ones
# are legalized.
set held {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[$instance getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [[$instance getMaster] getName] [$instance getLocation]]} {
    $instance setPlacementStatus LOCKED
    lappend held $instance
  }
}
detailed_placement
foreach instance $held { $instance setPlacementStatus PLACED }
global_route -end_incremental
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [llength $held] held in place"

# ROUTE AND FILL AGAIN
# The macro pins at the markers lie off the cell grid's tracks, so the
# router's hook lets the nets there go first and leave the tracks.
detailed_route -output_drc [stage_path eco_drc.rpt] -or_seed $::env(ROUTE_SEED) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 \
  {*}[router_options markers $marked]

# Markers that this route leaves are cleared in further rounds, each with a
# wider reach and another seed of the router.
for {set round 1} {$round <= 3 && [router_violations [stage_path eco_drc.rpt]]} {incr round} {
  set marked [unroute_markers [stage_path eco_drc.rpt] [expr {3 + 5 * $round}]]
  puts "eco: marker round $round, [llength $marked] nets unrouted"
  detailed_route -output_drc [stage_path eco_drc.rpt] -or_seed [expr {$::env(ROUTE_SEED) + $round}] \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 \
    {*}[router_options markers $marked]
}
set violations [check_antennas]
if {$violations} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  detailed_route -output_drc [stage_path eco_drc.rpt] -or_seed $::env(ROUTE_SEED) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 \
    {*}[router_options route]
}
filler_placement $::env(FILL_CELLS)
global_connect
if {[catch {check_placement -verbose -report_file_name [stage_path eco_placement.rpt]} result]} {
  stage_fail "placement is not legal: $result"
}
check_routing [stage_path eco_drc.rpt]
puts "eco: [router_violations [stage_path eco_drc.rpt]] router violations, [check_antennas] antenna violations"

write_db [stage_path eco.odb]
write_def [stage_path eco.def]
write_verilog [stage_path eco.v]

extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
report_checks -path_delay max -group_path_count 5 -format end > [stage_path eco_setup.rpt]
report_checks -path_delay min -group_path_count 5 -format end > [stage_path eco_hold.rpt]
report_stage eco
