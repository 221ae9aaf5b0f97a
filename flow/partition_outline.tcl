set block [ord::get_db_block]
set db [ord::get_db]

# AREA FROM THE NETLIST
# Flops are counted at the size of their scan twin, which replaces them once the floorplan stands.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regsub {^DFFHQN} [$master getName] SDFH scan_name]} {
    set scan_master [$db findMaster $scan_name]
    set area [expr {[ord::dbu_to_microns [$scan_master getWidth]] * [ord::dbu_to_microns [$scan_master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Repair at placement has added 2.5 to 3.5% to the cells' area, which the core is sized for.
set cell_area [expr {$cell_area * 1.03}]

# OUTLINE
# The core stops CORE_MARGIN short of the north and south edges, so the M5 straps end clear of the M5 pins there.
# Taps take one cell every 25 um of each row and two at the ends, about 1% of a partition.
set height [expr {$::env(DIE_HEIGHT) - 2 * $::env(CORE_MARGIN)}]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[ord::dbu_to_microns [$tap_master getWidth]] * [ord::dbu_to_microns [$tap_master getHeight]]}]
set rows [expr {round($height / 0.27)}]
set width [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0) / $height}]
set tap_area [expr {$rows * ($width / 25.0 + 2) * $tap_area}]
set core_area [expr {($cell_area + $macro_area + $tap_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set width [expr {ceil($core_area / $height / 0.432) * 0.432}]
puts [format "cells with repair %.1f um2, macros %.1f um2, taps %.1f um2: core %.3f x %.3f um" \
  $cell_area $macro_area $tap_area $width $height]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $width $::env(DIE_HEIGHT)] \
  -core_area [list 0 $::env(CORE_MARGIN) $width [expr {$::env(DIE_HEIGHT) - $::env(CORE_MARGIN)}]]
source $::env(MAKE_TRACKS)

