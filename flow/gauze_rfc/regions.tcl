set block [ord::get_db_block]
set core [$block getCoreArea]

# AXI BLOCK
# The AXI block and the synchronizer of its handshake pins hang from the AXI pins, in the column east of lane 3,
# right under the port band of those pins. Its queues, arbiters and beat buffer then lie within a few tens of um
# of the channel registers at the pins, and only flop-to-flop paths run down the column to the corridor's east
# end. Left free, the placer spread the block along the corridor under lanes 2 and 3, and every arbiter path
# crossed that distance. The region takes the column's width and the height that the block needs at the
# placement density, which keeps the paths inside the block short.
#
# The region only guides global placement (its name starts with guide_), since repair's buffers could not enter
# it. Cells that a port band holds stay in their band, and the region stops short of the band, because the
# legalizer gives a site to one region only.
set column_west 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rfc_lane"} {
    set column_west [expr {max($column_west, [[$inst getBBox] xMax])}]
  }
}
set banded {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set banded [$inst getName] 1
  }
}
set cells {}
set area 0
foreach inst [$block getInsts] {
  if {[dict exists $banded [$inst getName]]} {
    continue
  }
  if {[string match u_axi.* [$inst getName]] || [string match u_axi_reset.* [$inst getName]]} {
    lappend cells $inst
    set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
}
set top [expr {[$core yMax] - [ord::microns_to_dbu $::env(PORT_BAND)]}]
set bottom [expr {max([$core yMin], $top - round($area / $::env(PLACE_DENSITY) / ([$core xMax] - $column_west)))}]
set region [odb::dbRegion_create $block guide_axi_block]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $column_west $bottom [$core xMax] $top
set group [odb::dbGroup_create $region guide_axi_block]
foreach inst $cells {
  $group addInst $inst
}
puts [format "guide_axi_block: %d cells in %.1f x %.1f um" [llength $cells] \
  [ord::dbu_to_microns [expr {[$core xMax] - $column_west}]] [ord::dbu_to_microns [expr {$top - $bottom}]]]
