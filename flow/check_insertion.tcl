source flow/route_common.tcl
load_stage $::env(INSERTION_STAGE)
read_built_constraints
# Extracted wires on a routed stage, estimates on a placed one.
if {[catch {extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)}]} {
  estimate_parasitics -placement
}

# Latest arrival of the clock's active edge at a pin, at the slow corner.
proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  set latest ""
  foreach {match early late} [regexp -all -inline {\(sample_clk [\^v]\) [rf] ([-0-9.]+):([-0-9.]+)} $text] {
    if {$latest eq "" || $late > $latest} { set latest $late }
  }
  return $latest
}

# INSERTION FROM THE PAD
# The board driver's edge into the pad is left out, the pad cell counts.
set start [late_arrival [get_pins u_pad_sample_clk/pad]]
set worst 0.0
set worst_pin ""
set least ""
set total 0.0
set count 0
foreach pin [all_registers -clock sample_clk -clock_pins] {
  set arrival [late_arrival $pin]
  if {$arrival eq ""} continue
  set insertion [expr {$arrival - $start}]
  set total [expr {$total + $insertion}]
  incr count
  if {$least eq "" || $insertion < $least} { set least $insertion }
  if {$insertion > $worst} {
    set worst $insertion
    set worst_pin [get_full_name $pin]
  }
}
if {!$count} { stage_fail "insertion: no register clock pin of sample_clk has an arrival" }

set limit $::env(INSERTION_LIMIT)
puts [format "insertion: sample_clk from its pad at the slow corner, %d registers, least %.3f ns, mean %.3f ns, largest %.3f ns at %s, limit %.3f ns" \
  $count $least [expr {$total / $count}] $worst $worst_pin $limit]
report_clock_latency -clock sample_clk -scenes slow
if {$worst > $limit} {
  puts "insertion: FAIL, over the limit by [format %.3f [expr {$worst - $limit}]] ns"
  exit 1
}
puts "insertion: PASS"
