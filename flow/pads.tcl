source flow/common.tcl
load_stage 1_floorplan

# SUPPLY NETS OF THE RING
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD ROWS
set pad_depth 180
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_SPACE)}]

place_pads -row IO_NORTH {*}$::env(PADS_NORTH)
place_pads -row IO_SOUTH {*}$::env(PADS_SOUTH)
place_pads -row IO_WEST {*}$::env(PADS_WEST)
place_pads -row IO_EAST {*}$::env(PADS_EAST)

# CORNERS AND FILLERS
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_WEST IO_EAST} {
  place_io_fill -row $row {*}$::env(IO_FILLERS)
}
connect_by_abutment

# BOND PADS
# The bond pad sits outside each pad cell, toward the die edge.
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]] u_pad_*
remove_io_rows
place_io_terminals u_pad_*/pad
global_connect

# SIGNAL PORTS
# The terminal placer gives each signal port a TopMetal2 box on the pad and
# another on the bond pad. The router's checker takes no port of two boxes,
# and no signal may run above Metal5, so each gets one Metal5 box over its
# bond pad instead. The bond pad abuts the pad's pin, which joins them.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set bond_pad ""
  foreach pin [[$port getNet] getITerms] {
    if {[[[$pin getInst] getMaster] getName] eq "bondpad_70x70"} { set bond_pad [$pin getInst] }
  }
  if {$bond_pad eq ""} { stage_fail "port [$port getName] has no bond pad" }
  foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
  set box [$bond_pad getBBox]
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $pin setPlacementStatus FIRM
}

# CHECKS
# Every pad is placed, and no two pad cells abut without a filler, which some
# supply pads need to stay within the rules.
set block [ord::get_db_block]
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_IOPad* [$master getName]]} continue
  if {![$inst isPlaced]} { stage_fail "pad [$inst getName] is not placed" }
  lappend pads $inst
}
foreach first $pads {
  set box [$first getBBox]
  foreach second $pads {
    if {$first eq $second} continue
    set other [$second getBBox]
    set apart_x [expr {max([$box xMin] - [$other xMax], [$other xMin] - [$box xMax])}]
    set apart_y [expr {max([$box yMin] - [$other yMax], [$other yMin] - [$box yMax])}]
    if {max($apart_x, $apart_y) <= 0} {
      stage_fail "pads [$first getName] and [$second getName] abut or overlap"
    }
  }
}
puts "pads: [llength $pads] pad cells placed"

write_db [stage_path 2_pads.odb]
