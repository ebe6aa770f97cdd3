source flow/route_common.tcl
load_stage 8_detail
source flow/constraints.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# SPARE CELLS
# Each group's cells start at its point and are legalized into the free
# sites nearest to it. The spares and the IDCODE version's tie cells are
# kept from every later repair.
set db [ord::get_db]
proc spare_place {cell x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu - 1.89 * $dbu)}]
  $cell setPlacementStatus PLACED
}
source $::env(SPARE_PLAN)
global_connect
detailed_placement
set_dont_touch [get_cells {spare_* *u_version*}]
puts "cts: [llength $spare_cells] spare cells placed, [llength [get_cells {spare_* *u_version*}]] spare and version cells kept"

proc centre_of {instances} {
  set x 0
  set y 0
  foreach instance $instances {
    set box [$instance getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $instances]
  return [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
}

# TRANSCEIVER PORT REGISTERS
proc registers_of {cells} {
  set found {}
  foreach cell $cells {
    set instance [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$instance eq "NULL" || [$instance findITerm CLK] eq "NULL"} continue
    lappend found $instance
  }
  return $found
}
set input_registers [registers_of [get_fanout -from [get_ports {trx_i[*] trx_q[*]}] -endpoints_only -only_cells]]
set output_registers [registers_of [get_fanin -to [get_ports {trx_agc[*]}] -startpoints_only -only_cells]]
if {[llength $input_registers] != 8 || [llength $output_registers] != 5} {
  stage_fail "expected 8 input and 5 output registers at the transceiver port, found [llength $input_registers] and [llength $output_registers]"
}

# UNGATED BRANCH OF SAMPLE_CLK
# The trunk buffer sits at the core edge in the gap between the west macros
# nearest the port registers, where the pad signals enter the core. The
# port registers get leaf buffers of their own on the trunk, ahead of the
# unit gate of the front end.
set pad [$block findInst u_pad_sample_clk]
set pad_net [[$pad findITerm p2c] getNet]
set core [$block getCoreArea]
set west_macros {}
foreach instance [$block getInsts] {
  set box [$instance getBBox]
  if {[[$instance getMaster] isBlock] && [$box xMin] == [$core xMin] && [$box dy] > [$box dx]} { lappend west_macros $instance }
}
set west_macros [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $west_macros]
set port_y [ord::microns_to_dbu [lindex [centre_of [concat $input_registers $output_registers]] 1]]
set trunk_y $port_y
set nearest ""
foreach lower [lrange $west_macros 0 end-1] upper [lrange $west_macros 1 end] {
  set gap_centre [expr {([[$lower getBBox] yMax] + [[$upper getBBox] yMin]) / 2}]
  if {$nearest eq "" || abs($gap_centre - $port_y) < $nearest} {
    set nearest [expr {abs($gap_centre - $port_y)}]
    set trunk_y $gap_centre
  }
}
set trunk_x [expr {[$core xMin] + round([ord::microns_to_dbu 5])}]
insert_buffer -net [get_nets [$pad_net getName]] -buffer_cell $::env(CTS_TRUNK_BUFFER) \
  -location [list [ord::dbu_to_microns $trunk_x] [ord::dbu_to_microns $trunk_y]] \
  -buffer_name sample_clk_trunk -net_name sample_clk_trunk]

foreach {name registers} [list trx_in $input_registers trx_agc $output_registers] {
  set pins {}
  foreach register $registers { lappend pins [get_pins [$register getName]/CLK] }
  insert_buffer -load_pins $pins -buffer_cell $::env(CTS_PORT_BUFFER) -location [centre_of $registers] \
    -buffer_name sample_clk_$name -net_name sample_clk_$name
}
set_dont_touch [get_cells sample_clk_t*]

# MACROS AHEAD OF THEIR LOGIC
# The macros' input hold grows to 1.4 ns at slow clock edges, so every macro
# clock pin gets its lead as a negative latency, which the tree builds as skew.
set macro_clock_pins {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock] && [[$instance getMaster] getName] in $::env(MACRO_NAMES)} {
    lappend macro_clock_pins [get_pins [$instance getName]/A_CLK]
  }
}
set_clock_latency -[expr {$::env(MACRO_CLOCK_LEAD)}] $macro_clock_pins

# TREES
set_cts_config -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) -latency_as_skew

# A clock of ten registers or fewer can be left without a tree, its
# registers straight on the pad. Such a clock gets a buffer of its own.
set small_trees 0
foreach name {clk sample_clk tck} {
  set net [[[$block findInst u_pad_$name] findITerm p2c] getNet]
  set registers 0
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "CLK" && [[[$term getInst] getMaster] getName] ne "sg13g2_slgcp_1"} { incr registers }
  }
  if {$registers} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(CTS_PORT_BUFFER) \
      -buffer_name ${name}_root -net_name ${name}_root
    incr small_trees
  }
}
puts "cts: $small_trees clocks without a tree got a root buffer"

# REPAIR AGAINST THE BUILT TREE
read_built_constraints
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_stage cts-before-repair
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
if {[catch {check_placement -verbose -report_file_name [stage_path 9_cts_placement.rpt]} result]} {
  stage_fail "placement is not legal: $result"
}

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format end > [stage_path 9_cts_setup.rpt]
report_checks -path_delay min -group_path_count 5 -format end > [stage_path 9_cts_hold.rpt]
report_stage cts

write_db [stage_path 9_cts.odb]
