source flow/common.tcl
load_stage $::env(TIMING_STAGE)

# Once the tree is built, clocks are propagated and port delays count from
# the mean arrival at the registers.
set propagated [expr {$::env(TIMING_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
set mode $::env(TIMING_MODE)
set report_name $::env(TIMING_REPORT)
set sdc_file $::env(TIMING_SDC)
set out $::env(TIMING_DIR)
file mkdir $out
source flow/constraints.tcl
if {$propagated} { set_propagated_clock [all_clocks] }
check_constraints $out/$report_name.setup.rpt
estimate_parasitics -placement

# Unit of a register or pin: the instance under u_core, with its generate
# scope; ports and the pad ring count as the top.
proc unit_of {name} {
  set parts [split $name .]
  if {[lindex $parts 0] ne "u_core" || [llength $parts] < 3} { return top }
  if {[string match g_* [lindex $parts 1]] && [llength $parts] > 3} {
    return [join [lrange $parts 1 2] .]
  }
  return [lindex $parts 1]
}

# Cells between start and end: all of them, and those that are neither a
# buffer nor an inverter.
proc path_depth {path_end} {
  set cells 0
  set logic 0
  set first 1
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    if {$first} {
      set first 0
      continue
    }
    incr cells
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} { incr logic }
  }
  return [list $cells $logic]
}

proc path_table {kind} {
  set lines {}
  lappend lines [format "%-8s %-7s %-10s %-18s %-18s %5s %5s  %s -> %s" \
    slack clock check start_unit end_unit cells logic startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 5 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set clock [get_property $path_end endpoint_clock]
    set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
    lassign [path_depth $path_end] cells logic
    lappend lines [format "%8.3f %-7s %-10s %-18s %-18s %5d %5d  %s -> %s" \
      [get_property $path_end slack] $clock $kind [unit_of $start] [unit_of $end] $cells $logic $start $end]
  }
  return [join $lines "\n"]
}

# Worst slack and count of failing endpoints of the timed paths from one
# clock to another, or nothing where exceptions leave none.
proc crossing_figures {kind launch capture} {
  set paths [find_timing_paths -path_delay $kind -from [get_clocks $launch] -to [get_clocks $capture] \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} { return {} }
  set worst [get_property [lindex $paths 0] slack]
  set failing 0
  foreach path_end $paths {
    set slack [get_property $path_end slack]
    if {$slack < $worst} { set worst $slack }
    if {$slack < 0} { incr failing }
  }
  return [list $worst $failing [llength $paths]]
}

proc crossing_table {} {
  set lines [list [format "%-11s %-11s %-6s %9s %8s %9s" launch capture check worst_ns failing endpoints]]
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch eq $capture} continue
      foreach kind {max min} {
        set figures [crossing_figures $kind $launch $capture]
        if {![llength $figures]} continue
        lassign $figures worst failing endpoints
        lappend lines [format "%-11s %-11s %-6s %9.3f %8d %9d" $launch $capture \
          [expr {$kind eq "max" ? "setup" : "hold"}] $worst $failing $endpoints]
      }
    }
  }
  return [join $lines "\n"]
}

# SUMMARY
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set summary [format "%-14s setup WNS %8.3f ns TNS %10.3f ns   hold WNS %8.3f ns TNS %10.3f ns" \
  $report_name $setup_wns $setup_tns $hold_wns $hold_tns]

set report [open $out/$report_name.rpt w]
puts $report "mode $mode, constraints $sdc_file, stage $::env(TIMING_STAGE), $::env(TIMING_CORNER) corner,\
  placement parasitics, $::env(TIMING_CLOCKS) clocks"
puts $report $summary
puts $report "\nWORST SETUP PATHS\n[path_table max]"
puts $report "\nWORST HOLD PATHS\n[path_table min]"
puts $report "\nPATHS BETWEEN CLOCKS\n[crossing_table]"
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $out/$report_name.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $out/$report_name.rpt
puts "timing: $summary"
