source flow/common.tcl
load_stage 3_macros

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
foreach {pin net} $::env(MACRO_SUPPLY_PINS) {
  add_global_connection -net $net -inst_pattern {.*} -pin_pattern "^$pin\$" \
    [expr {$net eq "VSS" ? "-ground" : "-power"}]
}
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring on the two top metals takes the supply from the pad ring; the
# straps on the same layers feed the cell rails on Metal1 through via stacks.
# The ring's lines are 10 um wide and run along the whole core, so they stand
# 6 um apart: the kit asks 5 um beside a TopMetal2 line wider than 5 um over a
# run of more than 50 um (TM2.bR).
set strap_width $::env(GRID_STRAP_WIDTH)
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 6.0 \
  -core_offsets 8.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $::env(GRID_TM1_PITCH) \
  -offset [expr {$::env(GRID_TM1_PITCH) / 4}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $::env(GRID_TM2_PITCH) \
  -offset [expr {$::env(GRID_TM2_PITCH) / 4}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# MACRO GRIDS
# The macros' supply bars run on Metal4 along the short side. Upright macros
# (R0, MX) get Metal5 straps across the bars; turned macros (R90, R270) have
# bars parallel to Metal5, so TopMetal1 straps cross them with via stacks.
define_pdn_grid -macro -name macro_upright -orient {R0 MX} -cells {RM_IHPSG13_.*} \
  -voltage_domains CORE -halo 0
add_pdn_stripe -grid macro_upright -layer Metal5 -width $::env(MACRO_M5_WIDTH) \
  -pitch $::env(MACRO_M5_PITCH) -offset 4.0
add_pdn_connect -grid macro_upright -layers {Metal4 Metal5}
add_pdn_connect -grid macro_upright -layers {Metal5 TopMetal1}

define_pdn_grid -macro -name macro_turned -orient {R90 R270} -cells {RM_IHPSG13_.*} \
  -voltage_domains CORE -halo 0
add_pdn_stripe -grid macro_turned -layer TopMetal1 -width $::env(MACRO_TM1_WIDTH) \
  -pitch $::env(MACRO_TM1_PITCH) -offset 4.0
add_pdn_connect -grid macro_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid macro_turned -layers {TopMetal1 TopMetal2}

pdngen

# CHECKS
# Every supply pin of a cell, macro and pad must reach a connected grid, and
# the pad ring's own supplies must be whole.
foreach net {VDD VSS IOVDD IOVSS} {
  if {[catch {check_power_grid -net $net -error_file [stage_path 4_grid_$net.rpt]} result]} {
    stage_fail "supply $net is not connected: $result"
  }
}
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr loose
    }
  }
}
if {$loose} { stage_fail "$loose supply pins are on no net" }
puts "grid: VDD, VSS, IOVDD and IOVSS connected, every supply pin on its net"

write_db [stage_path 4_grid.odb]
