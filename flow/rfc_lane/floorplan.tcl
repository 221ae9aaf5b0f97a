source $::env(FLOW_DIR)/pins/pins.tcl
source $::env(FLOW_DIR)/partition_outline.tcl

# BUFFER MEMORIES
# A macro whose read data reach the sw_ pins within a few cells is in the write buffer, one whose write data come
# from the sr_ pins is in the read buffer. Both columns stand on the south edge, write buffer west and read buffer
# east, with their pins turned to the logic between them. Stacked macros stand MACRO_GAP apart: abutting, their
# M4 edge shapes break the spacing rule at the joint (router markers on the lane's first routed run).
proc near_ports {inst direction depth} {
  set found {}
  set front [list $inst]
  set seen [dict create [$inst getName] 1]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 40} {
          continue
        }
        if {($direction eq "out") != [$iterm isOutputSignal]} {
          continue
        }
        foreach bterm [$net getBTerms] {
          lappend found [$bterm getName]
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {[dict exists $seen [$other_inst getName]]} {
            continue
          }
          if {($direction eq "out") == [$other isOutputSignal]} {
            continue
          }
          dict set seen [$other_inst getName] 1
          lappend next $other_inst
        }
      }
    }
    set front $next
  }
  return $found
}

set write_buffer {}
set read_buffer {}
foreach name [lsort -dictionary [lmap inst $macros {$inst getName}]] {
  set inst [$block findInst $name]
  if {[llength [lsearch -all -inline [near_ports $inst out 4] sw_*]] > 0} {
    lappend write_buffer $inst
  } elseif {[llength [lsearch -all -inline [near_ports $inst in 4] sr_*]] > 0} {
    lappend read_buffer $inst
  } else {
    error "[$inst getName] reaches neither the sw_ nor the sr_ pins"
  }
}
puts "write buffer: [llength $write_buffer] macros, read buffer: [llength $read_buffer] macros"

set bottom $::env(CORE_MARGIN)
foreach inst $write_buffer {
  place_macro -macro_name [$inst getName] -location [list 0 $bottom] -orientation MY
  set bottom [expr {[ord::dbu_to_microns [[$inst getBBox] yMax]] + $::env(MACRO_GAP)}]
}
set bottom $::env(CORE_MARGIN)
foreach inst $read_buffer {
  set x [expr {$width - [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
  place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation R0
  set bottom [expr {[ord::dbu_to_microns [[$inst getBBox] yMax]] + $::env(MACRO_GAP)}]
}

# FABRIC PINS
set north {}
foreach row [read_north_pins lane0] {
  lappend north [list [string range [lindex $row 0] 6 end] [lindex $row 1]]
}
spread_pins $north 0 $width north

# RESET PIN
# The raw reset enters on the north edge, on a free track between the write and the read group, so that the
# top's reset reaches the fabric handshakes without crossing the lane. Only the link synchronizer lies across it.
set west [lindex [[$block findBTerm wr_done] getFirstPinLocation] 1]
set east [lindex [[$block findBTerm rd_req_valid] getFirstPinLocation] 1]
spread_pins [list [list rst_n $::env(IO_PLACER_V)]] [ord::dbu_to_microns $west] [ord::dbu_to_microns $east] north

# LINK PINS
# West to east: under the write buffer, the clock and test pins, the metadata links, under the read buffer.
set south {}
foreach pattern {sw_* clk test_mode scan_en scan_in* scan_out* mw_* mr_* sr_*} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  foreach name [lsort -dictionary $names] {
    lappend south [list $name $::env(IO_PLACER_V)]
  }
}
spread_pins $south 0 $width south
