read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}
proc rect {x0 y0 x1 y1} {
  return "        RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# FABRIC ORDER
set order {}
set handle [open $::env(HANDOFF_PIN_ORDER)]
foreach line [split [read $handle] \n] {
  if {[string match #* $line] || [string match order,* $line] || $line eq ""} {
    continue
  }
  lappend order [lindex [split $line ,] 1]
}
close $handle

set signal_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $bterm
  } else {
    dict set signal_pins [$bterm getName] $bterm
  }
}
set missing [lmap name $order {expr {[dict exists $signal_pins $name] ? [continue] : $name}}]
set extra [lmap name [dict keys $signal_pins] {expr {$name in $order ? [continue] : $name}}]
if {[llength $missing] > 0 || [llength $extra] > 0} {
  error "pins and fabric order differ: [llength $missing] missing, first [lindex $missing 0];\
    [llength $extra] not in the order, first [lindex $extra 0]"
}

set lines {}
lappend lines "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" "" "MACRO [$block getName]"
lappend lines "  CLASS BLOCK ;" "  FOREIGN [$block getName] 0 0 ;" "  ORIGIN 0 0 ;"
lappend lines "  SIZE [um [$die dx]] BY [um [$die dy]] ;"

# SIGNAL PINS
# Pins follow the fabric's order, west to east. The holes that OBS leaves for them are collected per layer.
set holes {}
foreach name $order {
  set bterm [dict get $signal_pins $name]
  set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
  set use [expr {[$bterm getSigType] eq "CLOCK" || $name in {clk pclk} ? "CLOCK" : "SIGNAL"}]
  lappend lines "  PIN $name" "    DIRECTION $direction ;" "    USE $use ;"
  foreach bpin [$bterm getBPins] {
    lappend lines "    PORT"
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lappend lines "      LAYER $layer ;" [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend holes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend lines "    END"
  }
  lappend lines "  END $name"
}

# SUPPLY PINS
# The supply pins are the bumps on the M9 straps. Each bump is also cut out of the M9 straps' obstruction.
set bumps {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $supply_pins] {
  set name [$bterm getName]
  set use [expr {[$bterm getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
  lappend lines "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  set pads {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pads [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[dict size $pads] == 0} {
    error "supply pin $name has no bump"
  }
  dict for {layer boxes} $pads {
    lappend lines "      LAYER $layer ;"
    foreach box [lsort -integer -index 0 [lsort -integer -index 1 $boxes]] {
      lappend lines [rect {*}$box]
    }
    dict lappend bumps $layer {*}$boxes
    puts "$name: [llength $boxes] bumps on $layer"
  }
  lappend lines "    END" "  END $name"
}

# OBSTRUCTIONS
# M1 to M7 are closed over the whole block but for the pin holes, which keep the layer's spacing to either side
# of each pin and reach down to the pins' lower edge. M8 and M9 are closed only where the grid's straps run.
proc band_rects {layer pins die} {
  set spacing [[[[ord::get_db] getTech] findLayer $layer] getSpacing]
  set bottom [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
  set rects [list [list [$die xMin] [$die yMin] [$die xMax] $bottom]]
  set x [$die xMin]
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x0 y0 x1 y1
    if {$x0 - $spacing > $x} {
      lappend rects [list $x $bottom [expr {$x0 - $spacing}] [$die yMax]]
    }
    set x [expr {max($x, $x1 + $spacing)}]
  }
  if {$x < [$die xMax]} {
    lappend rects [list $x $bottom [$die xMax] [$die yMax]]
  }
  return $rects
}

set strap_layers {M8 M9}
set strap_boxes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $strap_layers} {
        continue
      }
      dict lappend strap_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# A bump covers its strap's whole width, so it splits the strap into the parts above and below it.
proc cut_bumps {strap bumps} {
  lassign $strap x0 y0 x1 y1
  set parts {}
  set y $y0
  foreach bump [lsort -integer -index 1 $bumps] {
    lassign $bump bx0 by0 bx1 by1
    if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} {
      continue
    }
    if {$bx0 > $x0 || $bx1 < $x1} {
      error "a bump at [um $bx0] [um $by0] covers only part of its strap's width"
    }
    if {$by0 > $y} {
      lappend parts [list $x0 $y $x1 $by0]
    }
    set y [expr {max($y, $by1)}]
  }
  if {$y < $y1} {
    lappend parts [list $x0 $y $x1 $y1]
  }
  return $parts
}

lappend lines "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer in $strap_layers} {
    if {![dict exists $strap_boxes $layer]} {
      error "no grid straps on $layer"
    }
    set rects {}
    set layer_bumps [expr {[dict exists $bumps $layer] ? [dict get $bumps $layer] : {}}]
    foreach strap [dict get $strap_boxes $layer] {
      lassign $strap x0 y0 x1 y1
      set strap [list [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
        [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]]
      lappend rects {*}[cut_bumps $strap $layer_bumps]
    }
  } elseif {[dict exists $holes $layer]} {
    set rects [band_rects $layer [dict get $holes $layer] $die]
  } else {
    set rects [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  }
  lappend lines "    LAYER $layer ;"
  set rects [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique $rects]]]
  foreach box $rects {
    lappend lines [rect {*}$box]
  }
  puts "$layer: [llength $rects] obstruction rectangles"
}
lappend lines "  END" "END [$block getName]" "" "END LIBRARY"

set handle [open $::env(HANDOFF_LEF) w]
puts $handle [join $lines \n]
close $handle
puts [format "abstract of %s: %s x %s um, %d signal pins, %d supply pins" [$block getName] [um [$die dx]] \
  [um [$die dy]] [llength $order] [llength $supply_pins]]
