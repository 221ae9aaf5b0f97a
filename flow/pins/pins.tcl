proc read_north_pins {group} {
  set handle [open $::env(FLOW_DIR)/pins/north_pins.csv]
  set rows {}
  foreach line [split [read $handle] \n] {
    if {[string match #* $line] || [string match order,* $line] || $line eq ""} {
      continue
    }
    lassign [split $line ,] order pin pin_group layer
    if {$pin_group eq $group} {
      lappend rows [list $pin $layer]
    }
  }
  close $handle
  return $rows
}

# Pins are spaced evenly between x0 and x1 and snapped to the tracks of their layer. The lanes and the top
# call this with the same span width, so a lane's fabric pins lie under the top's.
proc spread_pins {rows x0 x1 edge} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set count [llength $rows]
  set step [expr {($x1 - $x0) / $count}]
  set index 0
  foreach row $rows {
    lassign $row pin layer
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set origin [expr {[lindex [$grid getGridX] 0] / double($units)}]
    set pitch [expr {([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / double($units)}]
    set x [expr {$x0 + ($index + 0.5) * $step}]
    set x [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
    set width [expr {[[$tech findLayer $layer] getWidth] / double($units)}]
    set y [expr {$edge eq "north" ? [ord::dbu_to_microns [[$block getDieArea] yMax]] - 0.1 : 0.1}]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $width 0.2]
    incr index
  }
}
