# PORT REGISTERS
# Every port is registered within one buffer or the reset AND of its pin. Those registers and gates are kept in a
# band PORT_BAND deep along the pin's edge, so that the placer cannot pull them away from their pins into the logic.
# A PORT_BAND of 0 leaves them free.
if {$::env(PORT_BAND) == 0} {
  return
}
set block [ord::get_db_block]
set depth [ord::microns_to_dbu $::env(PORT_BAND)]

proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm SI] ne "NULL"}]
}

# The reset AND of a handshake pin takes its reset from a synchronizer's second stage, an asynchronously cleared
# flop, through the test bypass and a gate or two. Those cells join the pin's band too, so that the path from the
# raw reset to the pin stays at the edge. The search goes back five cells and stops at pins and other flops.
proc reset_cells {net level} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $level == 0} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock] || [is_flop $inst]} {
    return {}
  }
  if {[$inst findITerm RESETN] ne "NULL"} {
    return [list $inst]
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set found [concat $found [reset_cells [$iterm getNet] [expr {$level - 1}]]]
    }
  }
  if {[llength $found] > 0} {
    lappend found $inst
  }
  return $found
}
proc port_cells {bterm} {
  set net [$bterm getNet]
  set cells {}
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return {}
    }
    lappend cells $inst
    if {![is_flop $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL"} {
          set source [[[$iterm getNet] getFirstOutput] getInst]
          if {[is_flop $source]} {
            lappend cells $source
          } else {
            set cells [concat $cells [reset_cells [$iterm getNet] 5]]
          }
        }
      }
    }
    return $cells
  }
  if {[$net getITermCount] > 16} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend cells $inst
      continue
    }
    set output [$inst findITerm Y]
    if {[$inst isBlock] || $output eq "NULL" || [$output getNet] eq "NULL" || [bypass_gate $inst]} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[is_flop [$load getInst]]} {
        lappend cells $inst [$load getInst]
      }
    }
  }
  return $cells
}

# A synchronizer's test bypass joins the raw reset and test_mode with the second stage. What it feeds is the
# synchronized reset, not a port register.
proc bypass_gate {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
      continue
    }
    set source [[[$iterm getNet] getFirstOutput] getInst]
    if {[$source findITerm RESETN] eq "NULL" && [$source findITerm A] ne "NULL" && [[$source findITerm A] getNet] ne "NULL"
        && [[[$source findITerm A] getNet] getFirstOutput] ne "NULL"} {
      set source [[[[$source findITerm A] getNet] getFirstOutput] getInst]
    }
    if {[$source findITerm RESETN] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Pins that have port cells are taken west to east, and a run of them with no gap over 20 um gets one band, as
# wide as the run.
set die [$block getDieArea]
set core [$block getCoreArea]
set gap [ord::microns_to_dbu 20.0]
set banded {}
foreach edge {north south} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set cells [lsearch -all -inline -not [lmap inst [port_cells $bterm] {
      expr {[[$inst getMaster] isBlock] ? "" : $inst}
    }] ""]
    if {($edge eq "north") == ($y > ([$die yMin] + [$die yMax]) / 2) && [llength $cells] > 0} {
      lappend ports [list $x $cells]
    }
  }
  set runs {}
  foreach port [lsort -integer -index 0 $ports] {
    if {[llength $runs] == 0 || [lindex $port 0] - [lindex $runs end 1] > $gap} {
      lappend runs [list [lindex $port 0] [lindex $port 0] {}]
    }
    lset runs end 1 [lindex $port 0]
    lset runs end 2 [concat [lindex $runs end 2] [lindex $port 1]]
  }

  set index 0
  foreach run $runs {
    lassign $run west east cells
    set name ${edge}_ports$index
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set west [expr {max([$core xMin], $west - $gap / 4)}]
    set east [expr {min([$core xMax], $east + $gap / 4)}]
    if {$edge eq "north"} {
      odb::dbBox_create $region $west [expr {[$core yMax] - $depth}] $east [$core yMax]
    } else {
      odb::dbBox_create $region $west [$core yMin] $east [expr {[$core yMin] + $depth}]
    }
    set group [odb::dbGroup_create $region $name]
    # A synchronizer that serves pins of two bands stays in the first.
    set members {}
    foreach inst $cells {
      if {![dict exists $banded [$inst getName]]} {
        dict set members [$inst getName] $inst
        dict set banded [$inst getName] 1
      }
    }
    foreach inst [dict values $members] {
      $group addInst $inst
    }
    puts [format "%s: %d cells in a band %.1f um wide and %s um deep" $name [dict size $members] \
      [ord::dbu_to_microns [expr {$east - $west}]] $::env(PORT_BAND)]
    incr index
  }
}
