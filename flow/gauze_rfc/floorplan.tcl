source $::env(FLOW_DIR)/pins/pins.tcl
set block [ord::get_db_block]

# PARTITIONS
set lanes {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    rfc_lane {lappend lanes [$inst getName]}
    rfc_rate {set rate [$inst getName]}
    rfc_tsensor {set sensor [$inst getName]}
  }
}
set lanes [lsort -dictionary $lanes]
proc master_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size [lindex $lanes 0]] lane_width lane_height
lassign [master_size $rate] rate_width rate_height
lassign [master_size $sensor] sensor_width sensor_height

# OUTLINE
# West to east: lanes 0 and 1, the column of the rate partition and the sensor, lanes 2 and 3, the AXI column.
# Origins sit on a 0.432 um grid, which both the sites and the M5 tracks divide, so the lanes' fabric pins lie on
# the top's M5 tracks. The corridor below the partitions carries the buses, and a strip of rows above them holds
# the buffers of the ports wired straight to the partitions' pins.
set grid 0.432
set channel [expr {floor($::env(CHANNEL_WIDTH) / $grid) * $grid}]
set bottom [expr {round($::env(CORRIDOR_HEIGHT) / 0.27) * 0.27}]
set origins {}
set x 0.0
foreach name [list [lindex $lanes 0] [lindex $lanes 1] $rate [lindex $lanes 2] [lindex $lanes 3]] {
  dict set origins $name $x
  set x [expr {$x + [lindex [master_size $name] 0] + $channel}]
}
set die_width [expr {ceil(($x + $::env(EAST_COLUMN_WIDTH)) / $grid) * $grid}]
set core_height [expr {$bottom + $lane_height + $::env(PORT_STRIP)}]
set die_height [expr {$core_height + $::env(NORTH_MARGIN)}]
puts [format "die %.3f x %.3f um, channels %.3f um, corridor %.2f um" $die_width $die_height $channel $bottom]
# The core stops CORE_MARGIN short of the south edge, as in the partitions: the bottom row's cells, its rails and
# the grid's vias onto them reach 23 nm below their row, which on a core from the die's edge put shapes outside
# the block's outline.
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $::env(CORE_MARGIN) $die_width $core_height]
source $::env(MAKE_TRACKS)

dict for {name x} $origins {
  place_macro -macro_name $name -location [list $x $bottom] -orientation R0
}

# SENSOR
# The sensor stands SENSOR_DEPTH inside the north edge, midway between lanes 1 and 2. Cells keep SENSOR_KEEPOUT
# away from it, and top wires stay off M1 to M5 over it but for the row of its pins on the north edge.
set column_west [expr {[dict get $origins [lindex $lanes 1]] + $lane_width}]
set column_east [dict get $origins [lindex $lanes 2]]
set sensor_x [expr {round((($column_west + $column_east) / 2 - $sensor_width / 2) / 0.054) * 0.054}]
set sensor_y [expr {$die_height - $::env(SENSOR_DEPTH) - $sensor_height}]
place_macro -macro_name $sensor -location [list $sensor_x $sensor_y] -orientation R0

set sensor_box [[$block findInst $sensor] getBBox]
set keepout [ord::microns_to_dbu $::env(SENSOR_KEEPOUT)]
set keepout_box [odb::new_Rect [expr {[$sensor_box xMin] - $keepout}] [expr {[$sensor_box yMin] - $keepout}] \
  [expr {[$sensor_box xMax] + $keepout}] [expr {[$sensor_box yMax] + $keepout}]]
create_blockage -region [lmap value [list [$keepout_box xMin] [$keepout_box yMin] [$keepout_box xMax] [$keepout_box yMax]] {
  ord::dbu_to_microns $value
}]

# Rows are cut at the keep-out, so that no tap or end cap lands in it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [$keepout_box yMin] || [$box yMin] >= [$keepout_box yMax] ||
      [$box xMax] <= [$keepout_box xMin] || [$box xMin] >= [$keepout_box xMax]} {
    continue
  }
  set site [$row getSite]
  set step [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set west_sites [expr {([$keepout_box xMin] - [$box xMin]) / $step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $step
  }
  set east_start [expr {[$box xMin] + (([$keepout_box xMax] - [$box xMin] + $step - 1) / $step) * $step}]
  set east_sites [expr {([$box xMax] - $east_start) / $step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $step
  }
}

set pin_row [$sensor_box yMax]
foreach iterm [[$block findInst $sensor] getITerms] {
  if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
    set pin_row [expr {min($pin_row, [[$iterm getBBox] yMin])}]
  }
}
set tech [[ord::get_db] getTech]
foreach layer {M1 M2 M3 M4 M5} {
  set top [expr {$layer eq "M5" ? $pin_row - [ord::microns_to_dbu 0.048] : [$sensor_box yMax]}]
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$sensor_box xMin] [$sensor_box yMin] [$sensor_box xMax] $top
}

# NORTH PINS
# Each lane's pins lie over the lane, the control group over the rate column and its channels, and AXI4 with
# cong_level over the east column.
foreach index {0 1 2 3} {
  set x [dict get $origins [lindex $lanes $index]]
  spread_pins [read_north_pins lane$index] $x [expr {$x + $lane_width}] north
}
spread_pins [read_north_pins control] $column_west $column_east north
set east [expr {[dict get $origins [lindex $lanes 3]] + $lane_width}]
spread_pins [concat [read_north_pins axi] [read_north_pins cong]] $east $die_width north
