# LIBRARIES AND DATABASE
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/placed.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# PARTITION PINS
# A port that leads to a partition's pin, mostly straight above it, is wired to it on one layer. Repair at
# placement put buffers on some of these nets, and a buffer in a channel turns such a wire into a detour along the
# north edge. Those buffers are taken out, and each such port gets one buffer at its pin in the rows between the
# north edge and the partitions, also where the partition's pin lies to one side (scan_out bits). The buffer is
# held, and its nets stay open to hold repair, which the lanes' fabric inputs need.
set input_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set output_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set core [$block getCoreArea]
set strip_index 0
set offset 0
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$port_net isSpecial]} {
    continue
  }
  set chain {}
  set net $port_net
  set previous ""
  set partition_pin ""
  while {$partition_pin eq "" && [llength $chain] < 10} {
    set others {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $previous} {
        lappend others $iterm
      }
    }
    if {[llength $others] != 1} {
      break
    }
    set iterm [lindex $others 0]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set partition_pin $iterm
      break
    }
    if {![get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]} {
      break
    }
    lappend chain $inst
    set previous $inst
    set next ""
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] || [$other isOutputSignal]} {
        if {[$other getNet] ne "NULL" && [$other getNet] ne $net} {
          set next [$other getNet]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  if {$partition_pin eq ""} {
    continue
  }
  set port_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {abs([$port_box xMin] - [[$partition_pin getBBox] xMin]) > [ord::microns_to_dbu 1.0]} {
    incr offset
  }
  if {[llength $chain] > 0} {
    $partition_pin disconnect
    foreach inst $chain {
      foreach other [$inst getITerms] {
        set net [$other getNet]
        $other disconnect
        if {$net ne "NULL" && $net ne $port_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
    }
    $partition_pin connect $port_net
  }
  # The port gets a buffer of its own in the strip between the north edge and the partition, right at its pin.
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set buffer [odb::dbInst_create $block [expr {$input ? $input_master : $output_master}] strip_buffer_$strip_index]
  set partition_net [odb::dbNet_create $block strip_net_$strip_index]
  $partition_pin disconnect
  $partition_pin connect $partition_net
  [$buffer findITerm A] connect [expr {$input ? $port_net : $partition_net}]
  [$buffer findITerm Y] connect [expr {$input ? $partition_net : $port_net}]
  set x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  $buffer setLocation $x [expr {[$core yMax] - [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr strip_index
}
puts "ports wired to a partition pin, each through a buffer in the strip: $strip_index, $offset of them to one side"

# PORT BUFFERS
# Every port that switches is to meet a buffer or an inverter. Placement leaves the valid and ready pins on the
# reset AND, some inputs on gates and many ports on their registers, so those get a buffer at the pin here. Ports
# that lead to a partition's pin have their buffer in the strip already.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set bare_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [dict exists $clock_ports [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set cell [lindex [get_lib_cells */[$master getName]] 0]
    if {[$iterm isOutputSignal] == ([$bterm getIoType] eq "INPUT") || [$master isBlock]} {
      continue
    }
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter] && ![string match TIE* [$master getName]]} {
      lappend bare_ports [$bterm getName]
      break
    }
  }
}
set index 0
foreach port $bare_ports {
  set cell [expr {[get_property [get_ports $port] direction] eq "input" ? "BUFx2_ASAP7_75t_R" : "BUFx4f_ASAP7_75t_L"}]
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name port_buffer_$index -net_name port_net_$index
  incr index
}
puts "ports given a buffer: [llength $bare_ports]"

# An output whose net also feeds logic inside gets a buffer of its own at the pin. Otherwise its driver stands by
# the inner loads, up to 90 um from the pin, and drives the wire to the pin while held as the port's cell.
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set shared_outputs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  if {[llength [$net getITerms]] < 2 || [llength [$net getBTerms]] > 1} {
    continue
  }
  # The driver and the inner loads move to a new net, so that the port's net keeps the port's name.
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$index]
  set inner_net [odb::dbNet_create $block port_feed_$index]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  [$buffer findITerm A] connect $inner_net
  [$buffer findITerm Y] connect $net
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
  incr shared_outputs
}
puts "outputs that also feed logic inside, given a buffer at the pin: $shared_outputs"

# Setup repair takes out buffers that gain it nothing, port buffers too, so the cell at each port is held.
set held_port_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [dict exists $clock_ports [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$iterm isOutputSignal] == ([$bterm getIoType] eq "INPUT")} {
      continue
    }
    set cell [lindex [get_lib_cells */[$master getName]] 0]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      [$iterm getInst] setDoNotTouch 1
      lappend held_port_cells [$iterm getInst]
    }
  }
}

# MEMORY CLOCK PINS
# The memories' clock pins are taken off the net before the tree and hung on the register tree after it, so that
# the memories are clocked with the registers around them and not on a macro tree of their own.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![get_property [lindex [get_lib_cells */[$master getName]] 0] is_memory]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend memory_clock_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "memory clock pins taken off their nets: [expr {[llength $memory_clock_pins] / 2}]"

# CLOCK TREE
# The tree uses LVT and SLVT buffers, which keep the insertion delay near 260 ps in a partition. The 5% derates
# take a tenth of it out of every port path's window, for setup and hold alike. Skew is bounded, since the sign-off
# check holds port registers close to the clock's mean arrival.
set tree_buffers {}
foreach size {3 4f 6f 10 12f 16f} {
  lappend tree_buffers BUFx${size}_ASAP7_75t_L BUFx${size}_ASAP7_75t_SL
}
clock_tree_synthesis -buf_list $tree_buffers -max_skew 25

# MEMORIES ON THE REGISTER TREE
# Each memory clock pin gets a leaf buffer of its own beside the nearest leaf of the tree that grew from its net,
# driven from that leaf's input, so that it is clocked with the registers around it. A memory clock pin loads a
# leaf as much as fifty registers would, so it does not share one.
set buffer_masters {}
foreach cell [get_lib_cells *] {
  if {[get_property $cell is_buffer]} {
    dict set buffer_masters [get_name $cell] 1
  }
}
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set index 0
foreach {iterm root} $memory_clock_pins {
  set leaves {}
  set front [list [$block findNet $root]]
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[dict exists $buffer_masters [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      } elseif {[dict exists $register_pins [$inst getName]/[[$load getMTerm] getName]]} {
        lappend leaves $net
      }
    }
  }

  lassign [$iterm getAvgXY] found x y
  set parent [$block findNet $root]
  set distance inf
  foreach net [lsort -unique $leaves] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$length < $distance} {
        set distance $length
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set parent [$input getNet]
          }
        }
      }
    }
  }

  set buffer [odb::dbInst_create $block $leaf_master memory_clock_buffer_$index]
  set net [odb::dbNet_create $block memory_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s through %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$parent getName] [$buffer getName]]
  incr index
}
global_connect
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port delays now count from the registers' mean clock arrival, which the constraints find once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# TIMING REPAIR
# Hold is repaired at both corners with 10 ps in hand (HOLD_MARGIN where a level sets it), for the coupling and
# extraction still to come. test_mode is held at 0 for timing, which also keeps slew repair off its net, so that net
# is repaired with the case lifted and its port cell free (the rate partition's reached 391 ps at its synchronizers'
# bypass gates). Slew repair removes no buffer, so the port cells are held again only after it.
unset_case_analysis [get_ports test_mode]
foreach inst $held_port_cells {
  $inst setDoNotTouch 0
}
repair_design
foreach inst $held_port_cells {
  $inst setDoNotTouch 1
}
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

write_db $::env(RESULTS_DIR)/cts.odb

# TIMING AFTER THE TREE
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_design_area
