set name $::env(DESIGN_TOP)
set views $::env(VIEW_DIR)
set mode $::env(READBACK_MODE)

proc readback_fail {message} {
  puts "READBACK FAIL: $message"
  exit 1
}

# SIGNAL PORTS OF THE PINOUT
set pinout {}
set file [open $::env(PINOUT)]
foreach line [split [read $file] "\n"] {
  if {![regexp {^\d+\s} $line]} continue
  lassign $line number port instance side cell direction
  if {$direction in {input output inout}} { lappend pinout "$port $direction" }
}
close $file
if {![llength $pinout]} { readback_fail "no signal ports in $::env(PINOUT)" }
set pinout [lsort $pinout]

proc compare_ports {view ports} {
  set ports [lsort -unique $ports]
  set missing {}
  set extra {}
  foreach port $::pinout { if {$port ni $ports} { lappend missing $port } }
  foreach port $ports { if {$port ni $::pinout} { lappend extra $port } }
  if {[llength $missing] || [llength $extra]} {
    readback_fail "$view ports differ from the pinout: missing {$missing}, not in the pinout {$extra}"
  }
  puts "readback: $view has the [llength $ports] signal ports of the pinout, directions included"
}

# ABSTRACT AND LIBERTY VIEWS
# The views are loaded without the netlist, whose top carries the same name.
if {$mode eq "load"} {
  read_lef $::env(TECH_LEF)
  read_lef $views/$name.lef
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { readback_fail "$views/$name.lef holds no macro $name" }
  set ports {}
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} {
      lappend ports "[$terminal getName] [string tolower [$terminal getIoType]]"
    }
  }
  compare_ports "abstract LEF" $ports

  foreach corner $::env(VIEW_CORNERS) {
    read_liberty $views/${name}_$corner.lib
    set ports {}
    foreach pin [get_lib_pins -quiet ${name}_$corner/$name/*] {
      lappend ports "[get_name $pin] [get_property $pin direction]"
    }
    compare_ports "Liberty $corner" $ports
  }
  exit 0
}

# NETLIST AT SLOW AND FAST
# Setup is timed at the slow corner and hold at the fast one, each with its
# own SPEF view and the hand-off SDC of the mode. The SPEF is read after the
# SDC, because a load set after the parasitics is timed wrongly until they are
# read again.
define_corners slow fast
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef [concat $::env(PAD_LEF) $::env(MACRO_LEF)] { read_lef $lef }
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_verilog $views/$name.v
link_design $name
read_sdc $views/${name}_$mode.sdc
read_spef -corner slow $views/${name}_slow.spef
read_spef -corner fast $views/${name}_fast.spef

# WORST SLACK
# Recovery counts with setup and removal with hold, as in sign-off. Port nets
# have no parasitics in the SPEF views, so ports see the SDC's driving cells
# and loads alone. Paths between registers and paths from and to ports are
# printed apart.
proc worst_path {side corner args} {
  set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1 {*}$args] 0]
  if {$path eq ""} { readback_fail "no $side paths at $corner in mode $::mode" }
  return [format "%+.3f ns (%s)" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set groups [list \
  "all paths" {} \
  "between registers" [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
  "from input ports" [list -from [all_inputs]] \
  "to output ports" [list -to [all_outputs]]]
foreach {label selection} $groups {
  puts "readback: $mode setup at slow, $label [worst_path max slow {*}$selection]"
  puts "readback: $mode hold at fast, $label [worst_path min fast {*}$selection]"
}
report_checks -path_delay max -corner slow -format end -group_path_count 5 > $::env(READBACK_DIR)/${mode}_setup.rpt
report_checks -path_delay min -corner fast -format end -group_path_count 5 > $::env(READBACK_DIR)/${mode}_hold.rpt
