source flow/common.tcl
load_stage $::env(CENSUS_STAGE)
set mode $::env(CENSUS_MODE)
set out $::env(CENSUS_DIR)
file mkdir $out

# RECORDING
# Every exception and case analysis is recorded with the file and line it
# was read from, and delays at the ports with their clocks. The timer only
# hands back the text of each command, so the line is found by matching that
# text in the file, onwards from the line of the one before.
set recorded {}
set port_clocks [dict create]

proc source_line {command_text} {
  set first [string trim [lindex [split $command_text "\n"] 0]]
  for {set index $::cursor} {$index < [llength $::sdc_lines]} {incr index} {
    if {[string trim [lindex $::sdc_lines $index]] eq $first} {
      set ::cursor [expr {$index + 1}]
      return "$::sdc_name:[expr {$index + 1}]"
    }
  }
  stage_fail "census: no line of $::sdc_name reads '$first'"
}

foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_case_analysis \
    set_disable_timing} {
  rename $command ::plain_$command
  proc $command {args} [string map [list COMMAND $command] {
    set frame [info frame -1]
    set where [source_line [dict get $frame cmd]]
    lappend ::recorded [list COMMAND $where $args]
    return [::plain_COMMAND {*}$args]
  }]
}

foreach command {set_input_delay set_output_delay} {
  rename $command ::plain_$command
  proc $command {args} [string map [list COMMAND $command] {
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    if {[string match *_p_Clock $clock]} { set clock [get_name $clock] }
    foreach port [lindex $args end] {
      dict lappend ::port_clocks [get_full_name $port] $clock
    }
    return [::plain_COMMAND {*}$args]
  }]
}

foreach sdc $::env(CENSUS_SDC) {
  set file [open $sdc]
  set sdc_lines [split [read $file] "\n"]
  close $file
  set sdc_name $sdc
  set cursor 0
  read_sdc $sdc
}

# OBJECTS
proc common {first second} {
  return [lmap item $first { expr {$item in $second ? $item : [continue]} }]
}

proc kind_of {object} {
  regexp {_p_(\w+)$} $object -> kind
  return $kind
}

# Register clock pins of an instance, and the clocks that reach them.
set instance_clocks [dict create]
proc instance_clocks {instance} {
  set name [get_full_name $instance]
  if {![dict exists $::instance_clocks $name]} {
    set clocks {}
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin is_register_clock]} {
        foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
      }
    }
    dict set ::instance_clocks $name [lsort -unique $clocks]
  }
  return [dict get $::instance_clocks $name]
}

# Clocks that capture at an endpoint, and whether it is a register's pin.
proc capture_clocks {pin} {
  if {[kind_of $pin] eq "Port" || [get_property $pin is_port]} {
    set name [get_full_name $pin]
    return [expr {[dict exists $::port_clocks $name] ? [lsort -unique [dict get $::port_clocks $name]] : {}}]
  }
  return [instance_clocks [get_cells -of_objects $pin]]
}

proc is_register_pin {pin} {
  if {[kind_of $pin] eq "Port" || [get_property $pin is_port]} { return 0 }
  return [expr {[llength [instance_clocks [get_cells -of_objects $pin]]] > 0}]
}

# Output pins of every clocked instance, registers and macros alike.
set clocked_outputs {}
foreach instance [get_cells *] {
  if {![llength [instance_clocks $instance]]} continue
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] { lappend clocked_outputs $pin }
}
set all_starts [concat [all_inputs] $clocked_outputs]

# Pins that launch paths of a clock: clocked outputs and delayed inputs.
proc launch_pins {clock_name} {
  set pins {}
  foreach pin $::clocked_outputs {
    if {$clock_name in [instance_clocks [get_cells -of_objects $pin]]} { lappend pins $pin }
  }
  dict for {port clocks} $::port_clocks {
    set object [get_ports -quiet $port]
    if {$clock_name in $clocks && [llength $object] && [get_property $object direction] eq "input"} {
      lappend pins $object
    }
  }
  return $pins
}

# Endpoints reached from the start pins, with the timer's own walk, which
# stops at constants. Outputs, inputs of clocked instances and other pins
# with a check count, the bond pads' inner pins among the last.
proc reached {starts} {
  set ends {}
  foreach pin [get_fanout -from $starts -endpoints_only -flat] {
    if {[get_property $pin is_register_clock]} continue
    if {[get_property $pin is_port]} {
      if {[get_property $pin direction] eq "output"} { lappend ends $pin }
    } elseif {[get_property $pin direction] eq "input"} {
      if {[is_register_pin $pin] || [get_property $pin slack_max] ne "INF" || [get_property $pin slack_min] ne "INF"} {
        lappend ends $pin
      }
    }
  }
  return $ends
}

# Launching clocks of the registers that reach an endpoint, among the
# starts that an exception names (all of them when it names none).
proc launch_clocks {pin from_clocks from_names} {
  set clocks {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {[get_property $start is_port]} continue
    set instance [get_cells -of_objects $start]
    set start_clocks [instance_clocks $instance]
    if {![llength $start_clocks]} continue
    if {[llength $from_names] && [get_full_name $instance] ni $from_names && \
        [get_full_name $start] ni $from_names} continue
    foreach clock $start_clocks {
      if {![llength $from_clocks] || $clock in $from_clocks} { lappend clocks $clock }
    }
  }
  return [lsort -unique $clocks]
}

# EXCEPTIONS
# Endpoints of each path exception, and those of them where a register of
# one clock launches into a register of the same clock.
proc split_objects {objects} {
  set result [dict create clocks {} names {} pins {}]
  foreach object $objects {
    switch [kind_of $object] {
      Clock {
        dict lappend result clocks [get_name $object]
        foreach pin [launch_pins [get_name $object]] { dict lappend result pins $pin }
      }
      Instance {
        dict lappend result names [get_full_name $object]
        foreach pin [get_pins -of_objects $object -filter "direction == output"] { dict lappend result pins $pin }
      }
      Port -
      Pin {
        dict lappend result names [get_full_name $object]
        if {[get_property $object is_register_clock]} {
          dict lappend result names [get_full_name [get_cells -of_objects $object]]
          foreach pin [get_pins -of_objects [get_cells -of_objects $object] -filter "direction == output"] {
            dict lappend result pins $pin
          }
        } else {
          dict lappend result pins $object
        }
      }
      default { stage_fail "census: no rule for an object of kind [kind_of $object]" }
    }
  }
  return $result
}

proc path_cover {from to} {
  set starts [expr {[llength $from] ? [dict get [split_objects $from] pins] : $::all_starts}]
  set from_clocks [expr {[llength $from] ? [dict get [split_objects $from] clocks] : {}}]
  set from_names [expr {[llength $from] ? [dict get [split_objects $from] names] : {}}]
  set to_clocks {}
  set to_names {}
  if {[llength $to]} {
    set to_split [split_objects $to]
    set to_clocks [dict get $to_split clocks]
    set to_names [dict get $to_split names]
  }
  set covered 0
  set same {}
  foreach end [reached $starts] {
    set captures [capture_clocks $end]
    if {[llength $to]} {
      set end_name [get_full_name $end]
      set instance_name [expr {[get_property $end is_port] ? "" : [get_full_name [get_cells -of_objects $end]]}]
      if {![llength [common $captures $to_clocks]] && $end_name ni $to_names && $instance_name ni $to_names} continue
      if {[llength $to_clocks]} { set captures [common $captures $to_clocks] }
    }
    set launches [launch_clocks $end $from_clocks $from_names]
    incr covered
    if {[is_register_pin $end]} {
      foreach clock $launches {
        if {$clock in $captures} {
          lappend same [get_full_name $end]
          break
        }
      }
    }
  }
  return [list $covered $same]
}

proc option_value {arguments option} {
  set index [lsearch -exact $arguments $option]
  return [expr {$index < 0 ? {} : [lindex $arguments [expr {$index + 1}]]}]
}

# Endpoints that the timer checks, by any path at either delay.
proc timed_endpoints {} {
  set timed {}
  foreach pin [reached $::all_starts] {
    if {[get_property $pin slack_max] ne "INF" || [get_property $pin slack_min] ne "INF"} {
      lappend timed [get_full_name $pin]
    }
  }
  return [lsort -unique $timed]
}

set base_timed [timed_endpoints]
set held_macro_pins {}
set macro_shift_hold [expr {[info exists ::env(MACRO_SHIFT_HOLD)] && $::env(MACRO_SHIFT_HOLD)}]
set untimed {}
set rows {}
set flagged {}
foreach entry $recorded {
  lassign $entry command where arguments
  set modelled {-from -to -setup -hold -start -end -ignore_clock_latency -group -asynchronous -logically_exclusive \
    -physically_exclusive -name}
  set unknown [lmap word $arguments { expr {[string match -* $word] && $word ni $modelled ? $word : [continue]} }]
  if {[llength $unknown]} { stage_fail "census: $where uses $unknown, which the census does not model" }
  set checks [expr {"-hold" in $arguments ? "hold" : ("-setup" in $arguments ? "setup" : "both")}]
  if {$command eq "set_max_delay"} { set checks setup }
  if {$command eq "set_min_delay"} { set checks hold }

  switch $command {
    set_disable_timing { stage_fail "census: $where disables arcs, which the census does not count" }
    set_case_analysis {
      # The endpoints that the constant leaves untimed, found by timing
      # once without it.
      lassign $arguments value ports
      unset_case_analysis $ports
      set free_timed [timed_endpoints]
      plain_set_case_analysis $value $ports
      set covered_names [lmap name $free_timed { expr {[lsearch -sorted -exact $base_timed $name] < 0 ? $name : [continue]} }]
      set same {}
      unset_case_analysis $ports
      foreach name $covered_names {
        set pin [get_pins -quiet $name]
        if {![llength $pin] || ![is_register_pin $pin]} continue
        if {![llength [common [launch_clocks $pin {} {}] [capture_clocks $pin]]]} continue
        # Since release 1.1 the memory wrappers hold every macro enable low in
        # shift, so the macros' own checks on their other inputs fall away
        # there. The scan shift check asserts that no enable is high at any
        # shift edge.
        if {$mode eq "shift" && $::macro_shift_hold && [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
          lappend ::held_macro_pins $name
          continue
        }
        lappend same $name
      }
      plain_set_case_analysis $value $ports
      set covered [llength $covered_names]
      foreach name $covered_names { lappend untimed "$where $name" }
      set checks "both"
    }
    set_clock_groups {
      set groups {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        if {[lindex $arguments $index] eq "-group"} { lappend groups [lindex $arguments [incr index]] }
      }
      set covered 0
      set same {}
      foreach launch $groups {
        foreach capture $groups {
          if {$launch eq $capture} continue
          lassign [path_cover $launch $capture] count pins
          incr covered $count
          lappend same {*}$pins
        }
      }
    }
    default {
      lassign [path_cover [option_value $arguments -from] [option_value $arguments -to]] covered same
    }
  }

  lappend rows [list $mode $where $command $checks $covered [llength $same]]
  foreach name $same { lappend flagged "$mode $where $name" }
}

# TABLE
set table [open $out/$mode.tsv w]
puts $table [join {mode line command checks endpoints same_clock_registers} "\t"]
set total 0
foreach row $rows {
  puts $table [join $row "\t"]
  if {[lindex $row 2] ne "set_case_analysis"} { incr total [lindex $row 4] }
}
close $table
set listing [open $out/$mode.same_clock w]
foreach line $flagged { puts $listing $line }
close $listing
set listing [open $out/$mode.untimed w]
foreach line $untimed { puts $listing $line }
close $listing

if {[llength $held_macro_pins]} {
  puts "census: $mode [llength $held_macro_pins] memory input pins untimed while the scan shift hold keeps every enable low"
}
puts "census: $mode [llength $rows] exceptions, $total endpoints under path exceptions, [llength $base_timed] timed endpoints,\
  [llength $flagged] register paths inside one clock"
if {[llength $flagged]} {
  foreach line [lrange $flagged 0 9] { puts "census: same clock: $line" }
  stage_fail "census: $mode has exceptions on register paths inside one clock"
}
