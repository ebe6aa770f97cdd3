source flow/common.tcl
source flow/scan_common.tcl
load_stage 6_global

set block [ord::get_db_block]
set scan_enable_pad [[pad_of_port scan_en] getName]
set chains $::env(SCAN_CHAINS)

# SCAN FLOPS BY DOMAIN
# The sample clock domain comes first in the order and the core clock after
# it, so that a chain changes clock at most once, at a lockup latch.
set domain_order [list [[pad_of_port sample_clk] getName] [[pad_of_port clk] getName]]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set enable [[$inst findITerm SCE] getNet]
  if {$enable eq "NULL" || [clock_root $enable] ne $scan_enable_pad} continue
  set root [flop_clock_root $inst]
  set rank [lsearch $domain_order $root]
  if {$rank < 0} { stage_fail "scan flop [$inst getName] is clocked from $root" }
  lassign [$inst getLocation] x y
  lappend flops [list $rank $x $y $inst]
}

# ORDER BY LOCATION
# Flops are taken in bands of rows, west to east and back again, so that
# neighbours in a chain are neighbours on the die.
set band [ord::microns_to_dbu 40.0]
set ordered {}
foreach entry $flops {
  lassign $entry rank x y inst
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend ordered [list $rank $row $along $inst]
}
set ordered [lsort -integer -index 2 $ordered]
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]
set total [llength $ordered]
if {$total < $chains} { stage_fail "only $total scan flops" }

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# A pin that a tie cell holds through any buffers and inverters.
proc held_constant {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return 1 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return 1 }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

proc good_chain_end {inst} {
  return [expr {![is_first_stage $inst] && ![held_constant [$inst findITerm RESET_B]]}]
}

# CHAINS
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set lockup_master [[ord::get_db] findMaster $::env(LOCKUP_CELL)]
set report [open [stage_path scan_chains.txt] w]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set members [lmap entry [lrange $ordered $first $last] { list [lindex $entry 0] [lindex $entry 3] }]

  # No chain or clock segment of a chain ends on a synchronizer's first stage,
  # which would then feed the lockup latch too, nor does a chain end on a flop
  # without a reset, which would leave scan_out unknown after rst_n in
  # functional mode. Such a last flop trades places with the nearest earlier
  # flop of its segment that is neither.
  set last_member [expr {[llength $members] - 1}]
  for {set end 0} {$end <= $last_member} {incr end} {
    set rank [lindex $members $end 0]
    if {$end < $last_member && [lindex $members [expr {$end + 1}] 0] == $rank} continue
    if {[good_chain_end [lindex $members $end 1]]} continue
    for {set swap [expr {$end - 1}]} {$swap >= 0} {incr swap -1} {
      if {[lindex $members $swap 0] == $rank && [good_chain_end [lindex $members $swap 1]]} break
    }
    if {$swap < 0} { stage_fail "chain $chain has no flop with a reset that is no synchronizer" }
    set moved [lindex $members $swap]
    set members [linsert [lreplace $members $swap $swap] $end $moved]
  }

  set feed [core_net_of_pad [pad_of_port "scan_in\[$chain\]"] p2c]
  set previous_rank -1
  set previous NULL
  foreach member $members {
    lassign $member rank inst
    if {$previous ne "NULL" && $rank != $previous_rank} {
      # A lockup latch, open while the launching clock is low, holds the last
      # bit of one domain across the edge of the other.
      set name "scan_lockup_$chain"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set high [odb::dbNet_create $block "${name}_high"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $feed
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set feed [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $feed
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$previous getLocation]
        $cell setPlacementStatus PLACED
      }
      puts $report "chain $chain lockup $name after [$previous getName]"
      incr lockups
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $feed
    set feed [output_net $inst]
    set previous $inst
    set previous_rank $rank
  }

  set out [[pad_of_port "scan_out\[$chain\]"] findITerm c2p]
  $out disconnect
  $out connect $feed
  puts $report "chain $chain length [llength $members] first [[lindex $members 0 1] getName] last [$previous getName]"
  foreach member $members { puts $report "  [[lindex $member 1] getName]" }
}
close $report

# Tie cells and buffers left without loads go, but for the IDCODE version's
# tie cells, which a metal-only revision may connect.
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  if {[string match *u_version* [$inst getName]]} continue
  set net [[lindex [$inst getITerms] [lsearch -exact [lmap t [$inst getITerms] {[$t getMTerm] getSigType}] SIGNAL]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}
remove_idle_buffers
global_connect
puts "stitch: $total flops in $chains chains, $lockups lockup latches"

write_db [stage_path 7_stitch.odb]
