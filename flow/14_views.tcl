# LIBRARIES OF ONE CORNER
# Each corner's timing view is written in a session of its own, so that no
# other corner's delays reach it.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef [concat $::env(PAD_LEF) $::env(MACRO_LEF)] { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }

proc stage_path {name} { return $::env(STAGE_DIR)/$name }
proc stage_fail {message} {
  puts "STAGE FAIL: $message"
  exit 1
}
read_db [stage_path $::env(FINAL_STAGE).odb]

# CONSTRAINTS
# The view carries the clock tree's delays. The driving cells of the
# constraints name the slow library and count into every arc, so the view is
# written from a copy without them.
set source [open $::env(FUNC_SDC)]
set copy_path $::env(VIEW_WORK)/view_$::env(VIEW_CORNER).sdc
set copy [open $copy_path w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
}
close $source
close $copy
set sdc_file $copy_path
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# The platform's RC set-up leaves each cut layer a tenth of the resistance
# that the kit's technology LEF gives it, which suits estimates only. The
# LEF's RESISTANCE of each cut layer (22 ohms a contact, 20 a via up to Via4,
# 4 on TopVia1 and 2.2 on TopVia2) goes back before extraction, as sign-off
# extracts with it too.
set cut_resistance {}
set lef [open $::env(TECH_LEF)]
foreach line [split [read $lef] "\n"] {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} { set type "" }
  regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type
  if {[info exists layer] && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
    dict set cut_resistance $layer $ohms
  }
  if {[regexp {^END\s} $line]} { unset -nocomplain layer }
}
close $lef
if {![dict size $cut_resistance]} { stage_fail "no cut layer resistance in $::env(TECH_LEF)" }
dict for {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
puts "views: cut resistance $cut_resistance"

set name $::env(DESIGN_TOP)
set corner $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)

# Port nets are left out of the SPEF, as sign-off annotates none. Each joins
# the bond pad to its pad cell by abutment, with no routed wire, and the
# extraction gives it about 1.6 pF of pad metal. The board side of a port is
# the SDC's driving cell and load, and the pad pin's own capacitance is in
# the pad cell's Liberty.
set port_nets {}
foreach net [get_nets -of_objects [get_ports *]] { dict set port_nets $net 1 }
set inside [lmap net [get_nets *] { if {[dict exists $port_nets $net]} continue; set net }]
set raw $::env(VIEW_WORK)/${name}_$corner.spef
write_spef -nets $inside $raw

# The kit's extraction rules are nominal. The SPEF of each corner states its
# capacitance scale in the unit line (VIEW_CAPACITANCE), so that the file and
# the timing view written from it carry the same margin as sign-off.
set spef $::env(VIEW_DIR)/${name}_$corner.spef
set source [open $raw]
set copy [open $spef w]
while {[gets $source line] >= 0} {
  if {$line eq "*C_UNIT 1 PF"} {
    puts $copy "*C_UNIT $::env(VIEW_CAPACITANCE) PF"
    break
  }
  puts $copy $line
}
if {[eof $source]} { stage_fail "no capacitance unit line in $raw" }
fcopy $source $copy
close $source
close $copy
file delete $raw

# The timer sees the extraction only through the SPEF, so the timing view is
# written after the file is read back.
read_spef $spef

# VIEWS
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
puts "views: $corner written to $::env(VIEW_DIR)"
