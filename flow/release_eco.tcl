source flow/route_common.tcl
source flow/markers.tcl

# START
# The finished database of the release before, rebuilt from its own commit.
read_db $::env(ECO_START)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_built_constraints
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
report_stage release-eco-start

remove_fillers
set before {}
foreach instance [$block getInsts] {
  dict set before [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation]]
}
global_route -start_incremental

# PATCH
# Cells and nets from the synthesis of the changed RTL, the rewired endpoints
# and the swept start cells. Every touched net loses its wires.
source $::env(ECO_PATCH)
puts "release-eco: [llength $eco_new_cells] patch cells, [llength $eco_touched_nets] nets touched"

# SPARES
proc spare_place {cell x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu - 1.89 * $dbu)}]
  $cell setPlacementStatus PLACED
}
source $::env(ECO_SPARES)
puts "release-eco: [llength $spare_cells] spare cells"

# Patch cells start at the middle of the pins that they connect, placed ones
# first; a second pass takes the new cells that the first one placed.
proc pin_centre {cell} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $cell || [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
      set box [$other getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {!$count} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach cell $eco_new_cells {
    if {[$cell getPlacementStatus] eq "PLACED"} continue
    set centre [pin_centre $cell]
    if {$centre eq {}} continue
    $cell setLocation {*}$centre
    $cell setPlacementStatus PLACED
  }
}
foreach cell $eco_new_cells {
  if {[$cell getPlacementStatus] ne "PLACED"} {
    # A tie cell that nothing reads goes beside its partner of the same bit.
    set partner [$block findInst [string map {u_high u_low} [string map {u_low u_high} [$cell getName]]]]
    if {[string match *u_high* [$cell getName]]} {
      set partner [$block findInst [string map {u_high u_low} [$cell getName]]]
    } else {
      set partner [$block findInst [string map {u_low u_high} [$cell getName]]]
    }
    if {$partner eq "NULL" || [$partner getPlacementStatus] ne "PLACED"} {
      stage_fail "patch cell [$cell getName] has no placed connection"
    }
    $cell setLocation {*}[$partner getLocation]
    $cell setPlacementStatus PLACED
  }
}
global_connect

# Start cells keep their size and place, so the repair may only size the
# patch and buffer its nets. The spares and the version ties stay through
# every later repair.
set_dont_touch [get_cells *]
foreach cell $eco_new_cells {
  if {![string match *u_version* [$cell getName]]} { unset_dont_touch [get_cells [$cell getName]] }
}
puts "release-eco: [llength [get_cells {spare_* *u_version*}]] spare and version cells kept from repair"

# REPAIR
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)

# Start cells that the repair left alone are locked while the new ones are
# legalized into free sites.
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
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "release-eco: $added cells added, [llength $held] start cells held in place"

# ROUTE
detailed_route -output_drc [stage_path release_eco_drc.rpt] -or_seed $::env(ROUTE_SEED) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 \
  {*}[router_options route]
for {set round 1} {$round <= 3 && [router_violations [stage_path release_eco_drc.rpt]]} {incr round} {
  set marked [unroute_markers [stage_path release_eco_drc.rpt] [expr {3 + 5 * $round}]]
  puts "release-eco: marker round $round, [llength $marked] nets unrouted"
  detailed_route -output_drc [stage_path release_eco_drc.rpt] -or_seed [expr {$::env(ROUTE_SEED) + $round}] \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 \
    {*}[router_options markers $marked]
}

# HOLD ON EXTRACTED WIRES
# The new paths are timed on their routed wires, and what misses gets a
# buffer in the same round.
extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
report_stage release-eco-routed
if {[sta::worst_slack_cmd min] < 0 || [sta::worst_slack_cmd max] < 0} {
  set before_hold {}
  foreach instance [$block getInsts] {
    dict set before_hold [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation]]
  }
  global_route -start_incremental
  repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
  set held {}
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[$instance getPlacementStatus] eq "PLACED" && [dict exists $before_hold $name]
        && [dict get $before_hold $name] eq [list [[$instance getMaster] getName] [$instance getLocation]]} {
      $instance setPlacementStatus LOCKED
      lappend held $instance
    }
  }
  detailed_placement
  foreach instance $held { $instance setPlacementStatus PLACED }
  global_route -end_incremental
  detailed_route -output_drc [stage_path release_eco_drc.rpt] -or_seed $::env(ROUTE_SEED) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 \
    {*}[router_options route]
  puts "release-eco: hold round, [expr {[llength [$block getInsts]] - [dict size $before_hold]}] cells added"
}

# ANTENNAS
set violations [check_antennas]
if {$violations} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  detailed_route -output_drc [stage_path release_eco_drc.rpt] -or_seed $::env(ROUTE_SEED) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 \
    {*}[router_options route]
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
if {[catch {check_placement -verbose -report_file_name [stage_path release_eco_placement.rpt]} result]} {
  stage_fail "placement is not legal: $result"
}
check_routing [stage_path release_eco_drc.rpt]
puts "release-eco: [router_violations [stage_path release_eco_drc.rpt]] router violations, [check_antennas] antenna violations"

# MOVES
set moved 0
set removed 0
foreach name [dict keys $before] {
  set instance [$block findInst $name]
  if {$instance eq "NULL"} {
    incr removed
    continue
  }
  if {[dict get $before $name] ne [list [[$instance getMaster] getName] [$instance getLocation]]} { incr moved }
}
puts "release-eco: $removed start cells removed, $moved moved or resized"

write_db [stage_path release_eco.odb]
write_def [stage_path release_eco.def]
write_verilog [stage_path release_eco.v]

extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
report_checks -path_delay max -group_path_count 5 -format end > [stage_path release_eco_setup.rpt]
report_checks -path_delay min -group_path_count 5 -format end > [stage_path release_eco_hold.rpt]
report_stage release-eco
