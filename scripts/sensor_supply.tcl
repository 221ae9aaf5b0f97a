set failures {}
set passes 0
proc judge {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passes
    puts "pass: $text"
  } else {
    lappend ::failures $text
    puts "FAIL: $text"
  }
}
proc finish {} {
  if {[llength $::failures] > 0} {
    puts "SENSOR SUPPLY FAIL ($::passes passed, [llength $::failures] failed)"
    exit 1
  }
  puts "SENSOR SUPPLY PASS ($::passes passed)"
  exit 0
}

set layout [expr {[info exists ::env(SUPPLY_LAYOUT)] ? $::env(SUPPLY_LAYOUT) : ""}]
set sensor_net VDD_SNS
set core_nets {VDD VSS}
set sensor_cell rfc_tsensor
set bump_layer M9
set bumps_wanted 2

# LAYOUT
# A DEF needs the LEFs in SUPPLY_LEFS, and a database is read as it is.
judge {$layout ne "" && [file readable $layout]} "layout $layout readable"
if {[llength $failures] > 0} {
  finish
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(SUPPLY_LEFS) {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]

# NETS AND PINS
set net [$block findNet $sensor_net]
judge {$net ne "NULL"} "net $sensor_net exists"
if {$net eq "NULL"} {
  finish
}
judge {[$net isSpecial] && [$net getSigType] eq "POWER"} "$sensor_net is a special power net"
set sensors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sensor_cell} {
    lappend sensors $inst
  }
}
judge {[llength $sensors] == 1} "[llength $sensors] instance of $sensor_cell"
set sensor_pins {}
foreach inst $sensors {
  set iterm [$inst findITerm $sensor_net]
  set on [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "nothing" : [[$iterm getNet] getName]}]
  judge {$on eq $sensor_net} "[$inst getName]/$sensor_net is on $on"
  set ground [$inst findITerm VSS]
  set on [expr {$ground eq "NULL" || [$ground getNet] eq "NULL" ? "nothing" : [[$ground getNet] getName]}]
  judge {$on eq "VSS"} "[$inst getName]/VSS is on $on"
  if {$iterm ne "NULL"} {
    lappend sensor_pins $iterm
  }
}
set others {}
foreach iterm [$net getITerms] {
  if {$iterm ni $sensor_pins} {
    lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
judge {[llength $others] == 0} "other pins on $sensor_net: [llength $others] [lrange $others 0 4]"
foreach name $core_nets {
  set core [$block findNet $name]
  judge {$core ne "NULL"} "net $name exists"
  if {$core eq "NULL"} {
    continue
  }
  set joined {}
  foreach iterm [$core getITerms] {
    if {[[$iterm getMTerm] getName] eq $sensor_net} {
      lappend joined "[[$iterm getInst] getName]/$sensor_net"
    }
  }
  judge {[llength $joined] == 0} "$sensor_net pins on $name: [llength $joined] [lrange $joined 0 2]"
}

# SHAPES
# Each shape is {layer xMin yMin xMax yMax}. A via counts by its metal enclosures, since a cut can join another
# net only where its enclosure meets that net's metal.
proc special_shapes {net} {
  set shapes {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set enclosures {}
        foreach part [$box getViaBoxes] {
          if {[[$part getTechLayer] getType] eq "ROUTING"} {
            lappend enclosures [llength $shapes]
            lappend shapes [list [[$part getTechLayer] getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
          }
        }
        lappend vias $enclosures
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list $shapes $vias]
}
proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}
proc instance_pin_shapes {iterm} {
  set transform [[$iterm getInst] getTransform]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $transform apply $rect
      lappend shapes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}
proc touches {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}
lassign [special_shapes $net] shapes vias
judge {[llength $shapes] > 0} "$sensor_net has [llength $shapes] metal shapes in [llength $vias] vias and its straps"
if {[llength $shapes] == 0} {
  finish
}
set layers {}
foreach shape $shapes {
  dict incr layers [lindex $shape 0]
}
puts "$sensor_net metal by layer: $layers"

# Shapes of the core nets are kept where they come near the sensor's supply.
set region {}
foreach shape $shapes {
  lassign $shape layer x0 y0 x1 y1
  if {$region eq ""} {
    set region [list $x0 $y0 $x1 $y1]
  }
  lassign $region rx0 ry0 rx1 ry1
  set region [list [expr {min($rx0, $x0)}] [expr {min($ry0, $y0)}] [expr {max($rx1, $x1)}] [expr {max($ry1, $y1)}]]
}
set bterms [$net getBTerms]
set bump_shapes {}
foreach bterm $bterms {
  lappend bump_shapes {*}[pin_shapes $bterm]
}
set sensor_shapes {}
foreach iterm $sensor_pins {
  lappend sensor_shapes {*}[instance_pin_shapes $iterm]
}
foreach shape [concat $bump_shapes $sensor_shapes] {
  lassign $shape layer x0 y0 x1 y1
  lassign $region rx0 ry0 rx1 ry1
  set region [list [expr {min($rx0, $x0)}] [expr {min($ry0, $y0)}] [expr {max($rx1, $x1)}] [expr {max($ry1, $y1)}]]
}
lassign $region rx0 ry0 rx1 ry1
set nearby {}
foreach name $core_nets {
  set core [$block findNet $name]
  if {$core eq "NULL"} {
    continue
  }
  set boxes {}
  foreach swire [$core getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] > $rx1 || [$box xMax] < $rx0 || [$box yMin] > $ry1 || [$box yMax] < $ry0} {
        continue
      }
      if {[$box isVia]} {
        foreach part [$box getViaBoxes] {
          if {[[$part getTechLayer] getType] eq "ROUTING"} {
            lappend boxes [list [[$part getTechLayer] getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
          }
        }
      } else {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach bterm [$core getBTerms] {
    lappend boxes {*}[pin_shapes $bterm]
  }
  dict set nearby $name $boxes
}

# SEPARATION
foreach name [dict keys $nearby] {
  set shared {}
  foreach shape [concat $shapes $bump_shapes $sensor_shapes] {
    foreach other [dict get $nearby $name] {
      if {[touches $shape $other]} {
        lappend shared "[lindex $shape 0] ([join [lrange $shape 1 end] ,]) meets $name ([join [lrange $other 1 end] ,])"
        break
      }
    }
  }
  judge {[llength $shared] == 0} "$sensor_net shapes that meet $name: [llength $shared] [lrange $shared 0 1]"
}

# BUMPS
set bumps [lsearch -all -inline -index 0 -exact $bump_shapes $bump_layer]
judge {[llength $bterms] >= 1 && [llength $bumps] == $bumps_wanted && [llength $bumps] == [llength $bump_shapes]} \
  "$sensor_net has [llength $bumps] bumps on $bump_layer and [llength $bump_shapes] pin shapes in all, $bumps_wanted wanted"

# CONNECTION
# Shapes are joined where they meet on one layer and through each via. Every bump must reach every sensor pin.
set nodes [concat $shapes $bumps]
set parent {}
for {set index 0} {$index < [llength $nodes]} {incr index} {
  lappend parent $index
}
proc root {index} {
  while {[lindex $::parent $index] != $index} {
    set index [lindex $::parent $index]
  }
  return $index
}
proc join_nodes {a b} {
  set ra [root $a]
  set rb [root $b]
  if {$ra != $rb} {
    lset ::parent $ra $rb
  }
}
foreach enclosures $vias {
  foreach other [lrange $enclosures 1 end] {
    join_nodes [lindex $enclosures 0] $other
  }
}
for {set a 0} {$a < [llength $nodes]} {incr a} {
  for {set b [expr {$a + 1}]} {$b < [llength $nodes]} {incr b} {
    if {[touches [lindex $nodes $a] [lindex $nodes $b]]} {
      join_nodes $a $b
    }
  }
}
foreach iterm $sensor_pins {
  set inst [$iterm getInst]
  set reached {}
  foreach pin_shape [instance_pin_shapes $iterm] {
    for {set index 0} {$index < [llength $shapes]} {incr index} {
      if {[touches $pin_shape [lindex $shapes $index]]} {
        dict set reached [root $index] 1
      }
    }
  }
  set fed 0
  for {set index [llength $shapes]} {$index < [llength $nodes]} {incr index} {
    if {[dict exists $reached [root $index]]} {
      incr fed
    }
  }
  judge {[llength $bumps] > 0 && $fed == [llength $bumps]} \
    "[$inst getName]/$sensor_net reached from $fed of [llength $bumps] bumps through $sensor_net alone"
}

finish
