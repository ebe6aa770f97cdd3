source flow/common.tcl

read_verilog $::env(SYNTH_DIR)/$::env(DESIGN_TOP).v
link_design $::env(DESIGN_TOP)
source flow/constraints.tcl
check_constraints [stage_path 1_floorplan_setup.rpt]

# CORE SIZE
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_area [expr {$cell_area * $::env(CELL_AREA_GROWTH) + $macro_area}]
set side [expr {sqrt($placed_area / $::env(CORE_UTILIZATION))}]

# The side is a whole number of site widths and row heights, so that the
# square core holds complete rows and columns.
set site NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(SITE)]
  if {$found ne "NULL"} { set site $found }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set width_steps [expr {round($site_width * 100)}]
set height_steps [expr {round($row_height * 100)}]
set divisor $width_steps
set rest $height_steps
while {$rest} {
  set next [expr {$divisor % $rest}]
  set divisor $rest
  set rest $next
}
set step [expr {$width_steps * $height_steps / $divisor / 100.0}]
set side [expr {ceil($side / $step) * $step}]

# The frozen RTL fixes the core. The side derived above from this netlist
# is only printed against it.
set derived_side $side
if {[info exists ::env(CORE_SIDE)] && $::env(CORE_SIDE) ne ""} {
  set side $::env(CORE_SIDE)
  if {abs($side / $step - round($side / $step)) > 1e-6} {
    puts "STAGE FAIL: CORE_SIDE $side um is not a multiple of $step um"
    exit 1
  }
}

# DIE
# Pad ring depth: pad, bond pad and seal-ring space outside it, and the gap
# to the core for the supply ring and the pad wires.
set pad_depth 180.0
set ring [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_SPACE) + $pad_depth + $::env(PAD_RING_GAP)}]
set ring [expr {ceil($ring / $step) * $step}]
set die [expr {$side + 2 * $ring}]
initialize_floorplan -die_area [list 0 0 $die $die] \
  -core_area [list $ring $ring [expr {$ring + $side}] [expr {$ring + $side}]] \
  -site $::env(SITE)

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f um square (%.2f um from this netlist), die %.2f um" \
  $cell_area $macro_area $side $derived_side $die]

# TRACKS
# Metal1 to Metal5 on the cells' own grid, which the kit's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

write_db [stage_path 1_floorplan.odb]
