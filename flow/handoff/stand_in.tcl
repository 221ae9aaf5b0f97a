foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}

# STAND-IN BLOCK
# The kit has no layout of its memories, and the sensor's layout comes from the analog team. Each is written as a
# block of its own name with its LEF's outline, which the GDS merge puts into the empty cell of that name.
set db [ord::get_db]
set master [$db findMaster $::env(HANDOFF_CELL)]
if {$master eq "NULL"} {
  error "no LEF macro $::env(HANDOFF_CELL)"
}
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] $::env(HANDOFF_CELL)]
$block setDieArea [odb::new_Rect 0 0 [$master getWidth] [$master getHeight]]

# PINS
# A memory keeps its LEF pins, so that the partitions' wires visibly end on them. The sensor's cell stays empty.
if {$::env(HANDOFF_PINS)} {
  foreach mterm [$master getMTerms] {
    set net [odb::dbNet_create $block [$mterm getName]]
    set bterm [odb::dbBTerm_create $net [$mterm getName]]
    $bterm setIoType [$mterm getIoType]
    $bterm setSigType [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
      set bpin [odb::dbBPin_create $bterm]
      foreach box [$mpin getGeometry] {
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      $bpin setPlacementStatus FIRM
    }
  }
}
puts [format "%s: %.3f x %.3f um, %d pins" $::env(HANDOFF_CELL) [ord::dbu_to_microns [$master getWidth]] \
  [ord::dbu_to_microns [$master getHeight]] [llength [$block getBTerms]]]
write_def $::env(HANDOFF_DEF)
