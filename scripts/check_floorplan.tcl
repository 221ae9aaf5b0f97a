set level $::env(DESIGN_NAME)
set failures 0
set passes 0
proc judge {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passes
    puts "pass: $text"
  } else {
    incr ::failures
    puts "FAIL: $text"
  }
}

# TARGETS
set targets {
  rfc_lane  {utilization 62 chains {clk 12} signal_layer M6 supply_layers {M1 M2 M5 M6}}
  rfc_rate  {utilization 60 chains {clk 10} signal_layer M6 supply_layers {M1 M2 M5 M6}}
  gauze_rfc {utilization {} chains {clk 7 pclk 1} signal_layer M7 supply_layers {M1 M2 M5 M6 M7 M8 M9}}
}
set target [dict get $targets $level]
set channel_limit 12.0
set sensor_depth 30.0
set sensor_keepout 5.0

# SETTINGS
set handle [open $::env(CHECK_CONFIG)]
set settings {}
foreach line [split [read $handle] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line - name value]} {
    dict set settings $name [string trim $value]
  }
}
close $handle
judge {[dict get $settings MAX_ROUTING_LAYER] eq [dict get $target signal_layer]} \
  "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], the target [dict get $target signal_layer]"
if {[dict get $target utilization] ne ""} {
  judge {[dict get $settings CORE_UTILIZATION] == [dict get $target utilization]} \
    "CORE_UTILIZATION is [dict get $settings CORE_UTILIZATION], the target [dict get $target utilization]"
}
set chain_setting [join [lmap entry [dict get $settings SCAN_CHAINS] {split $entry :}]]
judge {$chain_setting eq [dict get $target chains]} "SCAN_CHAINS is {$chain_setting}, the target {[dict get $target chains]}"

# DESIGN
# A database of the layout tool is read as it stands. A DEF needs the kit's LEFs and the partitions' views.
set layout [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : $::env(CHECK_DEF)}]
if {![file readable $layout]} {
  puts "FAIL: no layout $layout"
  exit 1
}
if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc microns {value} {
  return [ord::dbu_to_microns $value]
}
proc layer_number {name} {
  return [string range $name 1 end]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[dict get $target utilization] ne ""} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  judge {abs($utilization - [dict get $target utilization]) <= 1.0} \
    [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), the target %s%% within one point" \
      $utilization $cell_area $macro_area $core_area [dict get $target utilization]]
}

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
judge {$unplaced == 0} "$unplaced instances unplaced"

# PIN SIDES
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMax] >= [$die yMax]} {return north}
  if {[$box yMin] <= [$die yMin]} {return south}
  if {[$box xMin] <= [$die xMin]} {return west}
  if {[$box xMax] >= [$die xMax]} {return east}
  return inside
}
set sides {
  rfc_lane  {wr_* north rd_* north rst_n north mw_* south mr_* south sw_* south sr_* south clk south scan_* south test_mode south}
  rfc_rate  {mw* south mr* south mem_* south press_* south rst_n south reg_* north clk north scan_* north test_mode north}
  gauze_rfc {* north}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern side} [dict get $sides $level] {
    if {[string match $pattern [$bterm getName]]} {
      set wanted $side
      break
    }
  }
  if {[llength [$bterm getBPins]] == 0 || [pin_side $bterm] ne $wanted} {
    lappend misplaced [$bterm getName]
  }
}
judge {[llength $misplaced] == 0} "pins off their side: [llength $misplaced] [lrange $misplaced 0 4]"

# NORTH-EDGE ORDER
set table {}
set handle [open flow/pins/north_pins.csv]
foreach line [split [read $handle] \n] {
  if {[regexp {^\d+,} $line]} {
    lassign [split $line ,] order pin group layer
    lappend table $pin $group
  }
}
close $handle
set expected {}
foreach {pin group} $table {
  if {$level eq "gauze_rfc"} {
    lappend expected $pin
  } elseif {$level eq "rfc_lane" && $group eq "lane0"} {
    lappend expected [string range $pin 6 end]
  }
}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] > 0 && [pin_side $bterm] eq "north"} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend north [list [$box xMin] [$bterm getName]]
  }
}
set north [lmap entry [lsort -integer -index 0 $north] {lindex $entry 1}]
# The lane's rst_n stands among its fabric pins, near the handshakes that its reset AND drives.
if {$level eq "rfc_lane"} {
  set north [lsearch -all -inline -not -exact $north rst_n]
}
if {$level ne "rfc_rate"} {
  set first [lsearch -not -exact -inline -all [lmap a $expected b $north {expr {$a eq $b ? "" : "$a/$b"}}] ""]
  judge {$north eq $expected} "north edge in the table's order ([llength $north] pins, first difference: [lindex $first 0])"
}

# PIN LAYERS
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? [lindex [dict get $target supply_layers] end] : [dict get $target signal_layer]}]
      if {[layer_number $layer] > [layer_number $limit]} {
        lappend high "[$bterm getName]:$layer"
      }
    }
  }
}
judge {[llength $high] == 0} "pins above their layers: [llength $high] [lrange $high 0 4]"

# SUPPLY LAYERS
set layers {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set layers [lsort -dictionary [dict keys $layers]]
judge {$layers eq [dict get $target supply_layers]} "supply straps on {$layers}, the target {[dict get $target supply_layers]}"

# MACRO ORIENTATION
# Memories turn their pin edge to the logic: a strip 5 um deep in front of it lies in the core and on no other
# macro. Partitions stand R0 at the top.
proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] in {rfc_lane rfc_rate}} {
    judge {[$inst getOrient] eq "R0"} "[$inst getName] stands [$inst getOrient]"
    continue
  }
  if {![string match fake* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set pin_x ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_x [[$iterm getBBox] xMin]
      break
    }
  }
  set depth [ord::microns_to_dbu 5.0]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$pin_x < $middle} {
    set strip [odb::new_Rect [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set strip [odb::new_Rect [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  }
  set clear [expr {[$strip xMin] >= [$core xMin] && [$strip xMax] <= [$core xMax]}]
  foreach other [$block getInsts] {
    if {$other ne $inst && [[$other getMaster] isBlock] && [overlaps $strip [$other getBBox]]} {
      set clear 0
    }
  }
  if {!$clear} {
    lappend blocked "[$inst getName]:[$inst getOrient]"
  }
}
judge {[llength $blocked] == 0} "memories whose pins face no logic: [llength $blocked] [lrange $blocked 0 3]"

# CHANNELS AND SENSOR
if {$level eq "gauze_rfc"} {
  set partitions {}
  set sensor ""
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in {rfc_lane rfc_rate}} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    } elseif {$name eq "rfc_tsensor"} {
      set sensor $inst
    }
  }
  set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
  judge {[llength $partitions] == 5} "[llength $partitions] partitions placed"
  for {set index 1} {$index < [llength $partitions]} {incr index} {
    set west [[lindex $partitions $index-1] getBBox]
    set east [[lindex $partitions $index] getBBox]
    set channel [microns [expr {[$east xMin] - [$west xMax]}]]
    judge {$channel > 0 && $channel <= $channel_limit} \
      [format "channel %.2f um between %s and %s" $channel [[lindex $partitions $index-1] getName] [[lindex $partitions $index] getName]]
  }

  # A lane's fabric pins lie straight under the top's pins of the same names, for straight vertical wires.
  set misaligned {}
  set compared 0
  set index 0
  foreach inst $partitions {
    if {[[$inst getMaster] getName] ne "rfc_lane"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set bterm [$block findBTerm lane${index}_[[$iterm getMTerm] getName]]
      if {$bterm eq "NULL" || [[$iterm getBBox] yMax] != [[$inst getBBox] yMax]} {
        continue
      }
      set top_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      incr compared
      if {[[$iterm getBBox] xMin] + [[$iterm getBBox] xMax] != [$top_box xMin] + [$top_box xMax]} {
        lappend misaligned "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    incr index
  }
  judge {$compared == 1600 && [llength $misaligned] == 0} \
    "lane fabric pins off their top pins: [llength $misaligned] of $compared [lrange $misaligned 0 3]"

  judge {$sensor ne ""} "sensor placed"
  if {$sensor ne ""} {
    set box [$sensor getBBox]
    set depth [microns [expr {[$die yMax] - [$box yMax]}]]
    judge {abs($depth - $sensor_depth) <= 0.5} [format "sensor %.2f um inside the north edge" $depth]
    set lane1 [[lindex $partitions 1] getBBox]
    set lane2 [[lindex $partitions 3] getBBox]
    set offset [microns [expr {([$box xMin] + [$box xMax]) / 2 - ([$lane1 xMax] + [$lane2 xMin]) / 2}]]
    judge {abs($offset) <= 0.5} [format "sensor %.2f um off the middle between lanes 1 and 2" $offset]

    set margin [ord::microns_to_dbu $sensor_keepout]
    set keepout [odb::new_Rect [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] <= [$keepout xMin] && [$area yMin] <= [$keepout yMin] &&
          [$area xMax] >= [$keepout xMax] && [$area yMax] >= [$keepout yMax]} {
        set covered 1
      }
    }
    judge {$covered} "placement blockage covers the sensor and 5 um around it"
    set intruders 0
    foreach inst [$block getInsts] {
      if {$inst ne $sensor && ![[$inst getMaster] isBlock] && [overlaps $keepout [$inst getBBox]]} {
        incr intruders
      }
    }
    judge {$intruders == 0} "$intruders cells in the sensor's keep-out"
    # On M5 the blockage may leave free the row of the sensor's own pins, within 1 um of its north edge.
    set routed_layers {}
    foreach obstruction [$block getObstructions] {
      set area [$obstruction getBBox]
      set layer [[$area getTechLayer] getName]
      set reach [expr {$layer eq "M5" ? [$box yMax] - [ord::microns_to_dbu 1.0] : [$box yMax]}]
      if {[$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] &&
          [$area xMax] >= [$box xMax] && [$area yMax] >= $reach} {
        lappend routed_layers $layer
      }
    }
    judge {[lsort -dictionary $routed_layers] eq {M1 M2 M3 M4 M5}} "routing blockages over the sensor on {[lsort -dictionary $routed_layers]}"
  }
}

# SCAN CHAINS
# Each chain is followed from its scan_in pin through SI pins, and through the buffers and inverters that repair
# puts on the way, to its scan_out pin.
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|HB|INV|CKINVDC)} [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[loads_through_buffers [$output getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

# A flop's clock is followed back from its CLK net through buffers, inverters and clock gates to an input port,
# however deep the routed tree is. A net seen twice ends the trace as a loop.
set clock_roots {}
proc clock_root {net} {
  if {$net eq "NULL"} {
    return "no clock net"
  }
  set start [$net getName]
  if {[dict exists $::clock_roots $start]} {
    return [dict get $::clock_roots $start]
  }
  set seen {}
  set root ""
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $seen $name]} {
      set root "loop at $name"
      break
    }
    dict set seen $name 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root "no driver on $name"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINVDC)} $master]} {
      set input [$inst findITerm A]
    } else {
      set root "$master [$inst getName] on $name"
      break
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      set root "no net at [$inst getName]"
    }
  }
  dict set ::clock_roots $start $root
  return $root
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set domains {}
set broken {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set chain {}
  set end ""
  while {$net ne "NULL" && [llength $chain] <= $scan_flops} {
    set next ""
    foreach load [loads_through_buffers $net] {
      if {[string match *BTerm* $load] && [string match scan_out* [$load getName]]} {
        set end [$load getName]
      } elseif {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$end ne "" || $next eq ""} {
      break
    }
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  }
  if {[llength $chain] == 0} {
    continue
  }
  set clocks [lsort -unique [lmap flop $chain {clock_root [[$flop findITerm CLK] getNet]}]]
  if {$end eq "" || [llength $clocks] != 1 || [$block findBTerm [lindex $clocks 0]] eq "NULL" ||
      [string match *first_stage* [[lindex $chain end] getName]]} {
    lappend broken "[$bterm getName]:[llength $chain]:$end:$clocks"
    continue
  }
  incr chained [llength $chain]
  dict incr domains [lindex $clocks 0]
}
judge {[llength $broken] == 0} "chains that stop, mix clocks or end on a synchronizer's first stage: [llength $broken] [lrange $broken 0 2]"
judge {[lsort -stride 2 $domains] eq [lsort -stride 2 [dict get $target chains]]} \
  "chains per clock {$domains}, the target {[dict get $target chains]}"
judge {$chained == $scan_flops && $scan_flops > 0} "$chained of $scan_flops scan flops on chains"

# SCAN ENABLE TREE
# scan_en reaches every SE pin through buffers, and no net of its tree drives more than 64 pins.
proc enable_tree {net} {
  set loads 0
  set widest [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINVDC)} [[$inst getMaster] getName]]} {
      lassign [enable_tree [[$inst findITerm Y] getNet]] more wider
      incr loads $more
      set widest [expr {max($widest, $wider)}]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr loads
    }
  }
  return [list $loads $widest]
}
set enable_pins 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {$enable ne "NULL"} {
    incr enable_pins
  }
}
lassign [enable_tree [[$block findBTerm scan_en] getNet]] reached widest
judge {$reached == $enable_pins && $widest <= 64} "scan_en reaches $reached of $enable_pins SE pins, widest net $widest pins"

puts "$passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
