foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -skip_io

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -skip_io

# GUIDE REGIONS
# Regions named guide_* hold their cells during global placement only. Repair's buffers join no group, and the
# legalizer keeps a region's sites for its members, so these regions go before repair. Port bands stay.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {[string match guide_* [$region getName]]} {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# RESET COPIES
# A flop that takes its input from a reset synchronizer, directly or through the test bypass, is a copy of that
# reset for the registers around it. The placer leaves such a flop next to the synchronizer, because it weighs a
# net the less the more pins it has, so each copy outside a band is moved to the middle of its loads before repair
# builds the tree under it.
proc behind_inverter {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $net
  }
  set inputs [lsearch -all -inline -not [lmap iterm [[$driver getInst] getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : ""}
  }] ""]
  return [expr {[llength $inputs] == 1 && [[$driver getInst] findITerm CLK] eq "NULL" ? [lindex $inputs 0] : $net}]
}

proc is_synchronizer {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [[$driver getInst] findITerm RESETN] ne "NULL"}]
}

proc from_synchronizer {net} {
  set net [behind_inverter $net]
  if {[is_synchronizer $net]} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set found 0
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source [behind_inverter [$iterm getNet]]
    if {[is_synchronizer $source]} {
      set found 1
    } elseif {[llength [$source getBTerms]] == 0} {
      return 0
    }
  }
  return $found
}

set banded {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set banded [$inst getName] 1
  }
}
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  set output [$inst findITerm QN]
  if {$data eq "NULL" || $output eq "NULL" || [$data getNet] eq "NULL" || [$output getNet] eq "NULL"
      || [$inst findITerm RESETN] ne "NULL" || [dict exists $banded [$inst getName]]
      || ![from_synchronizer [$data getNet]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} {
      lassign [[$load getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  $inst setLocation $x $y
  puts [format "reset copy %s moved among its %d loads, to (%.1f, %.1f)" [$inst getName] [llength $xs] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# PORT CELLS UNDER THEIR PINS
# The bands hold port registers and gates near their edge, but global placement still leaves many of them tens of
# um along the edge from their pin, beside the logic that feeds them. That wire then eats the port's share of the
# budget (214 ps out, 250 ps in), while the register's other side has a whole cycle. Each band cell is moved along
# the edge to the pin that it serves, within two cells, and legalization spreads them out. A gate that feeds more
# than one cell inside stays where global placement put it, among its loads, such as a reset synchronizer's bypass
# before the reset ANDs of a group of pins. Where PORT_MOVES_SKIP_SYNCHRONIZERS is 1, so does a synchronizer's flop,
# which its reset pin would otherwise lead to the rst_n pin.
proc feeds_one_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getBTerms]] == 0 && [$net getITermCount] > 2} {
      return 0
    }
  }
  return 1
}

proc served_pin {inst} {
  set seen [list $inst]
  set front [list $inst]
  for {set hop 0} {$hop < 2} {incr hop} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 16} {
          continue
        }
        foreach bterm [$net getBTerms] {
          return $bterm
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[lsearch -exact $seen $neighbour] < 0 && [dict exists $::banded [$neighbour getName]]} {
            lappend seen $neighbour
            lappend next $neighbour
          }
        }
      }
    }
    set front $next
  }
  return ""
}

set moved 0
foreach name [dict keys $banded] {
  set inst [$block findInst $name]
  if {[$inst isFixed] || ([info exists ::env(PORT_MOVES_SKIP_SYNCHRONIZERS)] && $::env(PORT_MOVES_SKIP_SYNCHRONIZERS)
      && [$inst findITerm RESETN] ne "NULL")
      || ([$inst findITerm CLK] eq "NULL" && ![feeds_one_cell $inst])} {
    continue
  }
  set bterm [served_pin $inst]
  if {$bterm eq ""} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  lassign [$inst getLocation] old_x old_y
  set x [expr {min(max($x, [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [[$inst getMaster] getWidth])}]
  $inst setLocation $x $old_y
  incr moved
}
puts "port cells moved under their pins: $moved"

# REPAIR AND LEGALIZATION
# scan_en has no setup path in functional mode, so timing repair leaves it alone. A fanout limit gives every wide
# net, scan_en among them, a tree whose nets drive 64 pins at most.
set_max_fanout 64 [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

write_db $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
write_verilog $::env(RESULTS_DIR)/placed.v

# TIMING AT SS, FUNCTIONAL MODE
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_design_area
