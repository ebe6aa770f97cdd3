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

# RESET AGAINST THE SHIFT CLOCK
# For the reset report, rst_n leaves its bound and hold cut in a copy of the
# constraints, and gets a tester delay against clk, so that its release is
# checked for recovery and removal at every clear it reaches. A line that
# names rst_n alone is left out.
set reset_input [expr {[info exists ::env(TIMING_RESET_INPUT)] ? $::env(TIMING_RESET_INPUT) : ""}]
if {$reset_input ne ""} {
  set source [open $sdc_file]
  set lines [split [read $source] "\n"]
  close $source
  set taken 0
  set copy_path $out/$report_name.sdc
  set copy [open $copy_path w]
  foreach line $lines {
    if {[regexp {^set_(max_delay|false_path|input_delay) .*get_ports \{[^\}]*\mrst_n\M} $line]} {
      regsub {\s*\mrst_n\M} $line {} line
      incr taken
      if {[regexp {get_ports \{\s*\}} $line]} continue
    }
    puts $copy $line
  }
  close $copy
  if {$taken == 0} { stage_fail "reset report: no constraint of rst_n found in $sdc_file" }
  set sdc_file $copy_path
}

source flow/constraints.tcl
if {$propagated} { set_propagated_clock [all_clocks] }
if {$reset_input ne ""} {
  lassign $reset_input reset_late reset_early
  set_input_delay -clock clk -max $reset_late [get_ports rst_n]
  set_input_delay -clock clk -min $reset_early [get_ports rst_n]
}

# GAPS
# The spare flip-flops' clock pins are tied low by design, so a warning on
# unclocked pins that names only them is no gap. Any other warning stops the
# run, as check_constraints does.
proc check_constraints_but_spares {report} {
  check_setup -verbose > $report
  set file [open $report]
  set text [read $file]
  close $file
  set gaps {}
  set blocks [regexp -all -inline {Warning:[^\n]*(?:\n  [^\n]*)*} $text]
  foreach block $blocks {
    set lines [split $block "\n"]
    set pins [lrange $lines 1 end]
    if {[string match "*unclocked register/latch pins*" [lindex $lines 0]] && [llength $pins]
        && ![llength [lsearch -all -inline -not -regexp $pins {^  spare_g[0-9]+_flop/CLK$}]]} {
      puts "timing: [llength $pins] spare flip-flops with a tied clock"
      continue
    }
    lappend gaps $block
  }
  if {[llength $gaps] || [regexp -all {Warning} $text] != [llength $blocks]} {
    puts [join $gaps "\n"]
    stage_fail "constraints leave gaps, see $report"
  }
}
check_constraints_but_spares $out/$report_name.setup.rpt

# PARASITICS
# A routed database reads an extraction of its own wires. Only nets that
# load nothing, and the bond wires from the ports to the pads, may go
# without parasitics.
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  read_spef $::env(TIMING_SPEF)
  set parasitics "parasitics of $::env(TIMING_SPEF)"
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
    stage_fail "partly annotated nets in $::env(TIMING_SPEF)"
  }
  set missing {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {[llength [get_ports -quiet $name]]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      lappend missing $name
      continue
    }
    if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
    lappend missing $name
  }
  if {[llength $missing]} { stage_fail "loaded nets without parasitics: [lrange $missing 0 9]" }
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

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

# The table also sums the failing endpoints of each check over all pairs.
set crossing_failing [dict create max 0 min 0]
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
        dict incr ::crossing_failing $kind $failing
        lappend lines [format "%-11s %-11s %-6s %9.3f %8d %9d" $launch $capture \
          [expr {$kind eq "max" ? "setup" : "hold"}] $worst $failing $endpoints]
      }
    }
  }
  return [join $lines "\n"]
}

# Endpoints with negative slack, each once with the start of its worst
# path. Setup takes recovery along, and hold removal.
proc failing_endpoints {kind} {
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max 0] {
    set slack [get_property $path_end slack]
    if {$slack >= 0} continue
    set end [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $worst $end] && $slack >= [lindex [dict get $worst $end] 0]} continue
    dict set worst $end [list $slack [get_full_name [get_property $path_end startpoint]]]
  }
  return [lsort -real -index 1 [lmap {end figures} $worst { list $end {*}$figures }]]
}

proc failing_table {failing} {
  set lines [list [format "%-8s  %s -> %s" slack startpoint endpoint]]
  foreach entry [lrange $failing 0 19] {
    lassign $entry end slack start
    lappend lines [format "%8.3f  %s -> %s" $slack $start $end]
  }
  if {[llength $failing] > 20} { lappend lines "and [expr {[llength $failing] - 20}] more" }
  return [join $lines "\n"]
}

# SUMMARY
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set summary [format "%-14s setup WNS %8.3f ns TNS %10.3f ns   hold WNS %8.3f ns TNS %10.3f ns" \
  $report_name $setup_wns $setup_tns $hold_wns $hold_tns]

set failing_setup [failing_endpoints max]
set failing_hold [failing_endpoints min]

set report [open $out/$report_name.rpt w]
puts $report "mode $mode, constraints $sdc_file, stage $::env(TIMING_STAGE), $::env(TIMING_CORNER) corner,\
  $parasitics, $::env(TIMING_CLOCKS) clocks"
puts $report $summary
puts $report "\nWORST SETUP PATHS\n[path_table max]"
puts $report "\nWORST HOLD PATHS\n[path_table min]"
puts $report "\nPATHS BETWEEN CLOCKS\n[crossing_table]"
puts $report "\nFAILING SETUP AND RECOVERY ENDPOINTS\n[failing_table $failing_setup]"
puts $report "\nFAILING HOLD AND REMOVAL ENDPOINTS\n[failing_table $failing_hold]"
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $out/$report_name.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $out/$report_name.rpt
puts "timing: $summary"
puts "timing: $report_name failing endpoints: setup [llength $failing_setup], hold [llength $failing_hold]"
puts "timing: $report_name failing between clocks: setup [dict get $crossing_failing max],\
  hold [dict get $crossing_failing min]"

# WORST PATHS BETWEEN CLOCKS
if {[info exists ::env(TIMING_CROSSING_PATHS)]} {
  set lines [list [format "%-8s %-11s %-11s %-6s %-18s %-18s %5s %5s  %s -> %s" \
    slack launch capture check start_unit end_unit cells logic startpoint endpoint]]
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch eq $capture} continue
      foreach kind {max min} {
        foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $kind \
            -group_path_count $::env(TIMING_CROSSING_PATHS) -endpoint_path_count 1 -sort_by_slack] {
          set start [get_full_name [get_property $path_end startpoint]]
          set end [get_full_name [get_property $path_end endpoint]]
          lassign [path_depth $path_end] cells logic
          lappend lines [format "%8.3f %-11s %-11s %-6s %-18s %-18s %5d %5d  %s -> %s" \
            [get_property $path_end slack] $launch $capture [expr {$kind eq "max" ? "setup" : "hold"}] \
            [unit_of $start] [unit_of $end] $cells $logic $start $end]
        }
      }
    }
  }
  set report [open $out/$report_name.rpt a]
  puts $report "\nWORST PATHS BETWEEN CLOCKS\n[join $lines \n]"
  close $report
}

# RESET RECOVERY AND REMOVAL
if {$reset_input ne ""} {
  set lines [list [format "%-8s %8s %8s %9s  %s" check worst_ns failing endpoints worst_endpoint]]
  set figures {}
  foreach {kind check} {max recovery min removal} {
    set paths [find_timing_paths -from [get_ports rst_n] -path_delay $kind -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} { stage_fail "reset report: no $check check from rst_n" }
    set worst ""
    set failing 0
    set clears 0
    foreach path_end $paths {
      set slack [get_property $path_end slack]
      set end [get_full_name [get_property $path_end endpoint]]
      if {[string match */RESET_B $end]} { incr clears }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end $end
      }
      if {$slack < 0} { incr failing }
    }
    lappend lines [format "%-8s %8.3f %8d %9d  %s" $check $worst $failing [llength $paths] $worst_end]
    lappend figures "$check WNS [format %.3f $worst] ns, $failing failing of [llength $paths] endpoints ($clears clears)"
  }
  set report [open $out/$report_name.rpt a]
  puts $report "\nRESET FROM THE PAD\nrst_n input delay $reset_input ns against clk, as the tester drives it\n[join $lines \n]"
  close $report
  report_checks -from [get_ports rst_n] -path_delay max -fields {slew cap fanout} -digits 3 >> $out/$report_name.rpt
  report_checks -from [get_ports rst_n] -path_delay min -fields {slew cap fanout} -digits 3 >> $out/$report_name.rpt
  puts "timing: $report_name rst_n [join $figures {, }]"
}
