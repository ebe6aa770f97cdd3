set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef {*}$::env(PAD_LEF)
read_lef {*}$::env(MACRO_LEF)
read_liberty {*}$::env(SLOW_LIBS)
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -low $::env(TIE_LOW_CELL) -high $::env(TIE_HIGH_CELL)

# Registers stay as written, with the polarity of the source, so that the
# register-by-register checks find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# Every module keeps its cells for the counts by unit, while logic is still
# optimised across their borders; the netlist is written flat.
set_keep_hierarchy -all -across
set sources {}
foreach line [split [string trim $::env(RTL_FILES)]] {
  if {$line ne ""} { lappend sources $line }
}
read_rtl -top $::env(DESIGN_TOP) {*}$sources
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# gatesyn refuses every clock gate behind an asynchronous clear that a path
# exception reaches, and the reset and test inputs reach all clears through
# the reset synchronizers. Here they are timed against their clock instead of
# by their bound; layout and sign-off read the constraints unchanged.
set core_static [get_ports {rst_n test_mode scan_en}]
unset_path_exceptions -from $core_static
unset_path_exceptions -hold -from $core_static
set_input_delay 0 -clock clk $core_static
unset_path_exceptions -from [get_ports trst_n]
unset_path_exceptions -hold -from [get_ports trst_n]
set_input_delay 0 -clock tck [get_ports trst_n]

# CLOCK GATING
set_clock_gating -cells $::env(CLOCK_GATE_CELL) -max_bits 16

# The inner stages and the hints guide the equivalence check of this run's
# netlist; they leave the netlist as it is.
synthesize -effort medium -stages $out/stages
write_hints $out/hints

# RESULTS
write_netlist -flat -paths $out/$::env(DESIGN_TOP).v
write_register_record $out/registers.tsv
report_results
report_cell_usage > $out/cells_by_unit.rpt
report_cell_usage -flat > $out/cells_flat.rpt
report_design_area > $out/area.rpt
report_checks -path_count 5 > $out/timing.rpt

# CELLS BY UNIT
# Unit of a flat name: the instance below u_core, with its generate scope.
set file [open $out/cells_flat.rpt]
set cell_area {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s+(\d+)\s+([0-9.]+)\s+(sg13g2_\S+|RM_\S+)$} $line -> count area cell]} {
    dict set cell_area $cell [expr {$area / $count}]
  }
}
close $file
set units {}
set file [open $out/$::env(DESIGN_TOP).v]
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s+(sg13g2_\S+|RM_\S+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
  set parts [split $name .]
  if {[lindex $parts 0] ne "u_core"} {
    set unit pads
  } elseif {[llength $parts] > 3 && [string match g_* [lindex $parts 1]]} {
    set unit [join [lrange $parts 1 2] .]
  } elseif {[llength $parts] > 2} {
    set unit [lindex $parts 1]
  } else {
    set unit core_glue
  }
  dict incr units "$unit cells"
  if {[regexp {^sg13g2_s?df} $cell]} { dict incr units "$unit registers" }
  if {[regexp {^sg13g2_s?lgcp} $cell]} { dict incr units "$unit gates" }
  if {[string match RM_* $cell]} { dict incr units "$unit macros" }
  if {![dict exists $units "$unit area"]} { dict set units "$unit area" 0.0 }
  dict set units "$unit area" [expr {[dict get $units "$unit area"] + [dict get $cell_area $cell]}]
}
close $file
set report [open $out/units.rpt w]
puts $report [format "%-32s %8s %10s %8s %7s %12s" unit cells registers gates macros area_um2]
foreach unit [lsort -unique [lmap key [dict keys $units] {lindex $key 0}]] {
  set figures {}
  foreach kind {cells registers gates macros} {
    lappend figures [expr {[dict exists $units "$unit $kind"] ? [dict get $units "$unit $kind"] : 0}]
  }
  puts $report [format "%-32s %8d %10d %8d %7d %12.1f" $unit {*}$figures [dict get $units "$unit area"]]
}
close $report
