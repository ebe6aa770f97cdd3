# Plain flops and their scan twins, pin for pin, with SCD and SCE added.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}

# The pad cell whose pad pin is the given top port, and the core-side net of
# its p2c or c2p pin.
proc pad_of_port {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { stage_fail "no port $port" }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} { return [$iterm getInst] }
  }
  stage_fail "port $port has no pad"
}
proc core_net_of_pad {pad pin} {
  set iterm [$pad findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { stage_fail "pad [$pad getName] has no $pin net" }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The input pad that a clock or enable net comes from, through buffers,
# inverters and clock gates; other drivers end the trace with the net's name.
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} { return $clock_roots($net) }
  set root "net:[$net getName]"
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set through ""
    if {[string match sg13g2_IOPadIn $master]} {
      set root [$inst getName]
    } elseif {[regexp {^sg13g2_(s?lgcp)_} $master]} {
      set through CLK
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set through A
    }
    if {$through ne ""} {
      set input [$inst findITerm $through]
      if {[$input getNet] ne "NULL"} { set root [clock_root [$input getNet]] }
    }
  }
  set clock_roots($net) $root
  return $root
}

proc flop_clock_root {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return none }
  return [clock_root [$clock getNet]]
}

# A synchronizer's first stage samples a pad input directly or a register of
# another clock; by name, it is the first flop of a sync wrapper.
proc is_first_stage {inst} {
  if {[string match $::env(SYNC_FIRST_STAGE) [$inst getName]]} { return 1 }
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} { return 0 }
  set driver [net_driver [$data getNet]]
  if {$driver eq "NULL"} { return 0 }
  set source [$driver getInst]
  set master [[$source getMaster] getName]
  if {$master eq "sg13g2_IOPadIn"} { return 1 }
  if {[regexp {^sg13g2_s?df} $master]} {
    return [expr {[flop_clock_root $source] ne [flop_clock_root $inst]}]
  }
  return 0
}

# A pin held by a tie cell, straight or through buffers.
proc tie_driven {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return 1 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return 1 }
    if {![regexp {^sg13g2_buf_} $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# Buffers that drive nothing any more are taken out, repeatedly.
proc remove_idle_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm X] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
      if {$net ne "NULL" && [llength [$net getBTerms]]} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set again 1
    }
  }
  return $removed
}
