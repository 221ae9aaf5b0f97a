set block [ord::get_db_block]
set core [$block getCoreArea]

# PARTITIONS ALONG THE CORRIDOR
# Positions run west to east as in the RTL: lanes 0 and 1, the rate partition, lanes 2 and 3. The east end is the
# column east of lane 3.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {rfc_lane rfc_rate}} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set positions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set corridor_top [[[lindex $positions 0] getBBox] yMin]
set column_west [[[lindex $positions end] getBBox] xMax]

set banded {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set banded [$inst getName] 1
  }
}

# The regions only guide global placement (their names start with guide_), since repair's buffers could not enter
# them. Cells that a port band holds stay in their band, because the legalizer gives a site to one region only.
proc guide {name box cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  lassign $box x0 y0 x1 y1
  puts [format "%s: %d cells in %.1f x %.1f um" $name [llength $cells] \
    [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]]]
}

# CORRIDOR STAGES AND LINKS
# Each bus stage and each link flop belongs to one position, where it takes its reset, and stays in the corridor
# under that position's partition. A stage left free drifted east towards the AXI block, so that its lane's write
# and read buses ran along the corridor and crossed the next partition's edge twice. Link flops left free stood
# in the channels, on the diagonal from their lane to the AXI block.
proc lane_position {lane} {
  return [expr {$lane < 2 ? $lane : $lane + 1}]
}
set last_position [expr {[llength $positions] - 1}]
set rate_position 2
set members {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[dict exists $banded [$inst getName]]} {
    continue
  }
  if {[regexp {^g_lane_link\[(\d+)\]\.u_request_\w+\.stage\[(\d+)\]} $name - lane stage]} {
    set position [expr {[lane_position $lane] + $stage}]
  } elseif {[regexp {^(?:g_lane_link\[\d+\]\.u_return|u_mem_return|u_press)\.stage\[(\d+)\]} $name - stage]} {
    set position [expr {$last_position - $stage}]
  } elseif {[regexp {^u_mem_request_\w+\.stage\[(\d+)\]} $name - stage]} {
    set position [expr {$rate_position + $stage}]
  } elseif {![regexp {^g_stage\[(\d+)\]\.} $name - position]} {
    continue
  }
  dict lappend members $position $inst
}

# LOGIC CONES
# The netlist is flat, so the gates between a region's registers carry no name of the block. Each region takes the
# gates in the fan-in of its registers, back to the next register, port or partition pin, so that they are
# placed with them and not pushed out to the edge of a full region.
proc add_cones {cells} {
  upvar owned owned
  set found {}
  set front $cells
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
          continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set source [$driver getInst]
        if {[dict exists $owned [$source getName]] || [[$source getMaster] isBlock] || [$source findITerm CLK] ne "NULL"} {
          continue
        }
        dict set owned [$source getName] 1
        lappend found $source
        lappend next $source
      }
    }
    set front $next
  }
  return [concat $cells $found]
}
set owned $banded
foreach inst [$block getInsts] {
  if {[string match u_axi* [$inst getName]]} {
    dict set owned [$inst getName] 1
  }
}
dict for {position cells} $members {
  foreach inst $cells {
    dict set owned [$inst getName] 1
  }
}

dict for {position cells} $members {
  set box [[lindex $positions $position] getBBox]
  guide guide_position$position [list [$box xMin] [$core yMin] [$box xMax] $corridor_top] [add_cones $cells]
}

# AXI BLOCK
# The AXI block and the synchronizer of its handshake pins take the width of the column east of lane 3, right
# under the port band of the AXI pins, so that its queues, arbiters and beat buffer lie within a few tens of um of
# the channel registers at the pins. The region is sized for AXI_DENSITY, which leaves its boundary room for the
# nets that enter it, and the block's gates go into it too. With its registers alone in a region sized for a
# density of 0.6, the gates of the beat buffer's read select found no room and stood in a strip under the region,
# and the words of all 17 entries ran down into that strip.
set cells {}
set area 0
foreach inst [$block getInsts] {
  if {[dict exists $banded [$inst getName]]} {
    continue
  }
  if {[string match u_axi.* [$inst getName]] || [string match u_axi_reset.* [$inst getName]]} {
    lappend cells $inst
  }
}
set cells [add_cones $cells]
foreach inst $cells {
  set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
}
set top [expr {[$core yMax] - [ord::microns_to_dbu $::env(PORT_BAND)]}]
set bottom [expr {max([$core yMin], $top - round($area / $::env(AXI_DENSITY) / ([$core xMax] - $column_west)))}]
guide guide_axi_block [list $column_west $bottom [$core xMax] $top] $cells
