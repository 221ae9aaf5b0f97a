# LIBRARIES AND DATABASE
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set db [ord::get_db]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# PATHS BEFORE
# The register port's read data, which the change widens, and the worst paths of the partition.
proc report_eco_paths {label} {
  puts "ECO PATHS $label"
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -through [get_pins $::env(ECO_WATCH_PINS)] -group_path_count 5 \
    -endpoint_path_count 1 -format end
  report_checks -path_delay min -through [get_pins $::env(ECO_WATCH_PINS)] -group_path_count 5 \
    -endpoint_path_count 1 -format end
  report_checks -path_delay max -through [get_pins $::env(ECO_WATCH_PINS)] -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
}
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS_DIR)/eco_start.spef
read_spef $::env(RESULTS_DIR)/eco_start.spef
report_eco_paths before

# PATCH
# scripts/eco_cones.py lists the registers whose next state changes, and the cells of their new cones with each
# pin's net: a new net of the patch, or an output pin of a register or memory that the layout already has.
set patch_registers {}
set patch_cells {}
set patch_pins {}
proc register {name reference} {
  lappend ::patch_registers [list $name $reference]
}
proc cell {name master} {
  lappend ::patch_cells [list $name $master]
}
proc pin {name pin reference} {
  lappend ::patch_pins [list $name $pin $reference]
}
source $::env(ECO_PATCH)
puts "patch: [llength $patch_registers] registers, [llength $patch_cells] cells"

set touched_nets [dict create]
proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

set reused [dict create]
proc patch_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      if {[dict exists $::reused $name]} {
        return [dict get $::reused $name]
      }
      set net_name eco_net_[string map {[ _ ] _ . _} [string trim $name _]]
      set net [$::block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
      }
      return $net
    }
    register {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "no instance $name in the start database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no net on $name/$pin in the start database"
      }
      return [$iterm getNet]
    }
    default {
      error "unknown reference $reference"
    }
  }
}

# The incremental global route sees every change between its start and end.
remove_fillers
global_route -start_incremental

# OLD CONES
# The changed registers leave their D nets, and every cell whose outputs then drive nothing goes, back to the
# registers, memories and ports.
set removed {}
set queue {}
foreach entry $patch_registers {
  lassign $entry name reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name in the start database"
  }
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  touch $old
  lappend queue $old
}
proc unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[$net isSpecial] || ![unloaded $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    set dead 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![unloaded [$output getNet]]} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      touch $input
      lappend queue $input
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
  }
}

# INVERTERS ALREADY THERE
# A register output that the patch inverts often has an inverter in the layout already, and its output serves.
set pins_of [dict create]
foreach entry $patch_pins {
  lassign $entry name pin reference
  dict set pins_of $name $pin $reference
}
foreach entry $patch_cells {
  lassign $entry name master_name
  if {![string match INVx* $master_name]} {
    continue
  }
  set input [dict get $pins_of $name A]
  set output [dict get $pins_of $name Y]
  if {[lindex $input 0] ne "register" || [lindex $output 0] ne "new"} {
    continue
  }
  foreach iterm [[patch_net $input] getITerms] {
    set inst [$iterm getInst]
    if {[string match INVx* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set inverted [[$inst findITerm Y] getNet]
      if {$inverted ne "NULL"} {
        dict set reused [lindex $output 1] $inverted
        break
      }
    }
  }
}
puts "inverters of the patch served by the layout's own: [dict size $reused]"

# NEW CONES
set added {}
foreach entry $patch_cells {
  lassign $entry name master_name
  if {[dict exists $reused [lindex [dict get $pins_of $name Y] 1]] && [string match INVx* $master_name]} {
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst_name eco_[string map {[ _ ] _ . _} [string trim $name _]]
  set inst [odb::dbInst_create $block $master $inst_name]
  dict set added $name $inst
}
foreach entry $patch_pins {
  lassign $entry name pin reference
  if {![dict exists $added $name]} {
    continue
  }
  set iterm [[dict get $added $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $name"
  }
  set net [patch_net $reference]
  $iterm connect $net
  touch $net
}
foreach entry $patch_registers {
  lassign $entry name reference
  set net [patch_net $reference]
  [[$block findInst $name] findITerm D] connect $net
  touch $net
}
foreach net [dict values $touched_nets] {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1 && [llength [$net getBTerms]] == 0} {
    error "net [$net getName] has $drivers drivers after the patch"
  }
}
puts "cells removed: [llength $removed], cells added: [dict size $added]"
foreach line $removed {
  puts "  removed $line"
}

# PLACEMENT
# Each new cell starts at the mean of the placed cells it connects to, and then only the new cells are legalized.
set unplaced [dict values $added]
for {set pass 0} {$pass < 4 && [llength $unplaced] > 0} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst isPlaced]} {
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] new cells connect to no placed cell"
}

# The new cells then settle among each other as well, so that the cones' own wires stay short.
proc mean_location {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lassign [[$other getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst [dict values $added] {
    $inst setLocation {*}[mean_location $inst]
  }
}

# Every cell of the start stays where it is, held through repair and legalization, and the new ones are placed
# around them.
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    continue
  }
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc hold_start {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  return $held
}
proc release {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Only the new cells may be sized, and only the nets that the patch touched buffered. A register output that
# gained the new cones' loads needs buffers.
proc repair {args} {
  set_dont_touch [get_cells -filter "name !~ eco_*" *]
  foreach net [get_nets *] {
    if {![dict exists $::touched_nets [get_full_name $net]]} {
      set_dont_touch $net
    }
  }
  repair_design
  repair_timing -setup -skip_pin_swap -skip_cell_moves -skip_placing_again {*}$args
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]

  # Cells that the repair added, and the nets of every cell it added or sized, are the patch's too.
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[dict exists $::patch_masters $name] && [dict get $::patch_masters $name] eq $master} {
      continue
    }
    dict set ::patch_masters $name $master
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        touch [$iterm getNet]
      }
    }
  }
}
proc reroute {} {
  foreach net [dict values $::touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets routed again so far: [dict size $::touched_nets]"
  global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion_eco.rpt
  detailed_route -output_drc $::env(RESULTS_DIR)/eco_drc.rpt -verbose 1
}
proc watched_slack {} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::env(RESULTS_DIR)/eco_round.spef
  read_spef $::env(RESULTS_DIR)/eco_round.spef
  set path [lindex [find_timing_paths -path_delay max -through [get_pins $::env(ECO_WATCH_PINS)]] 0]
  return [get_property $path slack]
}
set patch_masters [dict create]
foreach inst [dict values $added] {
  dict set patch_masters [$inst getName] [[$inst getMaster] getName]
}

# FIRST ROUND
# The placement's wire estimate read the read multiplexer's paths better than the routed wires, hence the margin.
estimate_parasitics -placement
set held [hold_start]
repair -setup_margin $::env(ECO_SETUP_MARGIN)
detailed_placement
release $held
check_placement
reroute

# LATER ROUNDS
# On the extracted wires, until the watched paths keep ECO_SETUP_TARGET or three rounds have run.
for {set round 1} {$round <= 3} {incr round} {
  set slack [watched_slack]
  puts [format "ECO ROUND %d: watched setup slack %.1f ps" $round [expr {$slack}]]
  if {$slack >= $::env(ECO_SETUP_TARGET)} {
    break
  }
  global_route -start_incremental
  set held [hold_start]
  repair -setup_margin $::env(ECO_SETUP_TARGET)
  detailed_placement
  release $held
  check_placement
  reroute
}

# FILL AND CHECKS
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement
check_antennas
drt::check_drc -output_file $::env(RESULTS_DIR)/final_drc.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && ![string match FILLER* [[$inst getMaster] getName]]} {
    lassign [dict get $start_cells $name] master location
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
      puts "start cell changed: $name $master $location -> [[$inst getMaster] getName] [$inst getLocation]"
      incr moved
    }
  }
}
if {$moved > 0} {
  error "$moved cells of the start were moved or sized"
}
puts "ECO SUMMARY: [llength $removed] cells removed, [dict size $patch_masters] cells added, [dict size $touched_nets] nets routed again"

# RESULTS
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells [concat $fillers $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/final.v
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
report_eco_paths after
report_check_types -max_slew -max_capacitance -max_fanout -violators
