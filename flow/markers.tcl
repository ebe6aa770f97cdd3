# ROUTER MARKERS
# A marker's nets lose their wires, and so do the nets on macro pins within
# reach of it, so that the router finds another way to the crowded pin row.
proc unroute_markers {report reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set marked {}
  set file [open $report]
  set text [read $file]
  close $file
  foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL"} { stage_fail "marker net $source is not in the block" }
      dict set marked [$net getName] $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        foreach neighbour [$inst getITerms] {
          set pin_net [$neighbour getNet]
          if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} continue
          set pin [$neighbour getBBox]
          if {[$pin xMax] >= [lindex $box 0] - $reach && [$pin xMin] <= [lindex $box 2] + $reach &&
              [$pin yMax] >= [lindex $box 1] - $reach && [$pin yMin] <= [lindex $box 3] + $reach} {
            dict set marked [$pin_net getName] $pin_net
          }
        }
      }
    }
  }
  foreach net [dict values $marked] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  return [dict keys $marked]
}
