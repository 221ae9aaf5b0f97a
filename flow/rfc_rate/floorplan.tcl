source $::env(FLOW_DIR)/pins/pins.tcl
source $::env(FLOW_DIR)/partition_outline.tcl

# BANK MEMORIES
# Each bank's data memory stands on the north edge with its tag memory below it, both flush with the bank's back
# edge, MACRO_GAP apart (abutting, their M4 edge shapes break the spacing rule at the joint). Banks 0 and 1 face
# each other across one channel of logic, banks 2 and 3 across another, and the backs of banks 1 and 2 meet in
# the middle. The band south of the tags holds the lane ports and the crossbar.
set data_memories {}
set tag_memories {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend data_memories [$inst getName]
  } else {
    lappend tag_memories [$inst getName]
  }
}

proc common_prefix {first second} {
  set length 0
  while {$length < [string length $first] && [string index $first $length] eq [string index $second $length]} {
    incr length
  }
  return $length
}

set data_width [ord::dbu_to_microns [[[$block findInst [lindex $data_memories 0]] getMaster] getWidth]]
set middle [expr {floor($width / 2 / 0.054) * 0.054}]
set bank_origins [list 0 [expr {$middle - $data_width}] $middle [expr {$width - $data_width}]]
set bank_orientations {MY R0 MY R0}
set core_top [expr {$::env(DIE_HEIGHT) - $::env(CORE_MARGIN)}]
set bank 0
foreach data [lsort -dictionary $data_memories] {
  set tag [lindex [lsort -integer -decreasing -index 0 [lmap name $tag_memories {
    list [common_prefix $data $name] $name
  }]] 0 1]
  set tag_memories [lsearch -all -inline -not -exact $tag_memories $tag]
  set x [lindex $bank_origins $bank]
  set orientation [lindex $bank_orientations $bank]
  set data_inst [$block findInst $data]
  set data_height [ord::dbu_to_microns [[$data_inst getMaster] getHeight]]
  place_macro -macro_name $data -location [list $x [expr {$core_top - $data_height}]] -orientation $orientation

  set tag_inst [$block findInst $tag]
  set tag_width [ord::dbu_to_microns [[$tag_inst getMaster] getWidth]]
  set tag_height [ord::dbu_to_microns [[$tag_inst getMaster] getHeight]]
  set tag_x [expr {$orientation eq "MY" ? $x : $x + $data_width - $tag_width}]
  set tag_y [expr {[ord::dbu_to_microns [[$data_inst getBBox] yMin]] - $::env(MACRO_GAP) - $tag_height}]
  place_macro -macro_name $tag -location [list $tag_x $tag_y] -orientation $orientation
  puts "bank $bank: $data over $tag, $orientation"
  incr bank
}

# LANE, MEMORY AND PRESSURE PINS
# Lanes 0 and 1 lie west of the partition and lanes 2 and 3 east of it, with the memory buses between them. The
# raw reset enters here too, next to the handshake outputs that its asynchronous AND reaches.
set south {}
foreach pattern {mw0_* mr0_* mw1_* mr1_* mem_* rst_n press_* mw2_* mr2_* mw3_* mr3_*} {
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

# REGISTER, CLOCK AND TEST PINS
set north {}
foreach pattern {clk test_mode scan_en scan_in* scan_out* reg_*} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  foreach name [lsort -dictionary $names] {
    lappend north [list $name $::env(IO_PLACER_V)]
  }
}
spread_pins $north 0 $width north
