source flow/common.tcl
source flow/scan_common.tcl
load_stage 4_grid

set block [ord::get_db_block]
set scan_enable [core_net_of_pad [pad_of_port scan_en] p2c]
set tck_pad [[pad_of_port tck] getName]

# FLOP SWAP
# Every flop but the TAP's (which runs on tck in shift too) takes its scan
# twin in place, with the same name and nets, and its SCE on scan_en. Until
# the chains are stitched by location, each scan input reads its own output,
# which keeps it timed without pulling the placement.
set swapped 0
set left_out 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master]} { lappend plain $inst }
}
foreach inst $plain {
  set name [$inst getName]
  if {[string match $::env(SCAN_EXCLUDE) $name] || [flop_clock_root $inst] eq $tck_pad} {
    incr left_out
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    [$scan findITerm [[$iterm getMTerm] getName]] connect $net
  }
  odb::dbInst_destroy $inst
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect [[$scan findITerm Q] getNet]
  incr swapped
}

# Flops that synthesis already built from scan cells, and the clock gates,
# have their test enable on a tie cell: move it to scan_en.
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $scan_masters && ![regexp {^sg13g2_slgcp_} $master]} continue
  set enable [$inst findITerm SCE]
  if {[$enable getNet] eq $scan_enable || ![tie_driven $enable]} continue
  if {[string match $::env(SCAN_EXCLUDE) [$inst getName]]} continue
  $enable disconnect
  $enable connect $scan_enable
  incr gates
}

set idle [remove_idle_buffers]

global_connect
puts "scan: $swapped flops swapped, $left_out left off the chains, $gates test enables moved to scan_en, $idle idle buffers removed"

write_db [stage_path 5_scan.odb]
