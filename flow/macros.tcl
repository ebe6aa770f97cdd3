source flow/common.tcl
load_stage 2_pads

set block [ord::get_db_block]
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set right [ord::dbu_to_microns [$core xMax]]
set top [ord::dbu_to_microns [$core yMax]]
set halo $::env(MACRO_HALO)
set pair_gap $::env(MACRO_PAIR_GAP)

# FIND MACROS
# Macros are found by master; an instance's role comes from the name of its
# memory in the hierarchy (snap, acc, part and an index, or code).
set snapshot {}
set accumulation {}
set partial {}
set code {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![string match RM_IHPSG13_* $master]} continue
  if {[regexp {snap([0-9])} $name -> index] && $master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    dict set snapshot $index $name
  } elseif {[regexp {acc([0-9])} $name -> index] && $master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    dict set accumulation $index $name
  } elseif {[regexp {part([0-9])} $name -> index] && $master eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    dict set partial $index $name
  } elseif {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    lappend code $name
  } else {
    stage_fail "macro $name of $master has no place in the floorplan"
  }
}
if {[dict size $snapshot] != 4 || [dict size $accumulation] != 4 || [dict size $partial] != 2 || [llength $code] != 1} {
  stage_fail "expected 4 snapshot, 4 accumulation, 2 partial and 1 code memory"
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
proc snap {value step} { return [expr {round($value / $step) * $step}] }

# PINWHEEL OF THE LARGE MEMORIES
# Each pair is butted into one corner and runs clockwise along its edge, with
# the pair gap between its two macros. Pins face the core in every orientation.
lassign [macro_size [dict get $snapshot 0]] long deep
set second [expr {$long + $pair_gap}]
set placements [list \
  [dict get $snapshot 0] $left $bottom R90 \
  [dict get $snapshot 1] $left [expr {$bottom + $second}] R90 \
  [dict get $accumulation 0] $left [expr {$top - $deep}] R0 \
  [dict get $accumulation 1] [expr {$left + $second}] [expr {$top - $deep}] R0 \
  [dict get $accumulation 2] [expr {$right - $deep}] [expr {$top - $long}] R270 \
  [dict get $accumulation 3] [expr {$right - $deep}] [expr {$top - $long - $second}] R270 \
  [dict get $snapshot 2] [expr {$right - $long}] $bottom MX \
  [dict get $snapshot 3] [expr {$right - $long - $second}] $bottom MX]

# CODE AND PARTIAL MEMORIES
# The code memory sits in the south-west beside the correlator array, pins
# up, with channels to both snapshot pairs. The partial pair faces a shared
# channel through the centre of the core.
set channel 150.0
set code_x [snap [expr {$left + $deep + $channel}] 0.48]
set code_y [snap [expr {$bottom + $deep + $channel}] 3.78]
lappend placements [lindex $code 0] $code_x $code_y MX

lassign [macro_size [dict get $partial 0]] part_width part_height
set centre_x [expr {($left + $right) / 2.0}]
set centre_y [expr {($bottom + $top) / 2.0}]
set part_x [snap [expr {$centre_x - $part_width / 2.0}] 0.48]
set half_gap [expr {$::env(MACRO_CENTRE_GAP) / 2.0}]
lappend placements [dict get $partial 0] $part_x [snap [expr {$centre_y + $half_gap}] 3.78] R0
lappend placements [dict get $partial 1] $part_x [snap [expr {$centre_y - $half_gap - $part_height}] 3.78] MX

foreach {name x y orient} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# HALOS
# Rows are cut and placement is blocked within the halo of every macro.
cut_rows -halo_width_x $halo -halo_width_y $halo
set halo_dbu [ord::microns_to_dbu $halo]
foreach {name x y orient} $placements {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $halo_dbu)}] [expr {max([$core yMin], [$box yMin] - $halo_dbu)}] \
    [expr {min([$core xMax], [$box xMax] + $halo_dbu)}] [expr {min([$core yMax], [$box yMax] + $halo_dbu)}]
}

# CHECKS
# Every macro lies in the core, on the manufacturing grid and at its
# orientation, keeps two halos from the next, and has its pins toward the
# centre of the core.
set grid [[$block getTech] getManufacturingGrid]
foreach {name x y orient} $placements {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    stage_fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { stage_fail "macro $name is off the manufacturing grid" }
  if {[$inst getOrient] ne $orient} { stage_fail "macro $name is [$inst getOrient], not $orient" }
  foreach {other ox oy oorient} $placements {
    if {$other eq $name} continue
    set obox [[$block findInst $other] getBBox]
    set apart [expr {max([$box xMin] - [$obox xMax], [$obox xMin] - [$box xMax], [$box yMin] - [$obox yMax], [$obox yMin] - [$box yMax])}]
    if {$apart < 2 * $halo_dbu} { stage_fail "macros $name and $other are [ord::dbu_to_microns $apart] um apart" }
  }
  set pin_x 0.0
  set pin_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set facing [expr {($pin_x / $count - $middle_x) * ([ord::microns_to_dbu $centre_x] - $middle_x) + ($pin_y / $count - $middle_y) * ([ord::microns_to_dbu $centre_y] - $middle_y)}]
  if {$facing <= 0 && ![regexp {part|code} $name]} { stage_fail "macro $name has its pins away from the core" }
  puts [format "macros: %-40s %-5s at %8.2f %8.2f" $name $orient [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

write_db [stage_path 3_macros.odb]
