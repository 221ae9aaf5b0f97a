# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SNS -pin_pattern {^VDD_SNS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SNS

# CORE GRID
# Rails and M5/M6 straps serve the top's own rows, M7 crosses the partitions and lands on their M6 pins, and the
# M8/M9 mesh carries the supply from the bumps. Each net has two M9 straps in every BUMP_PITCH, 10 um apart; the
# first lies under a column of bumps, the second shares its current through the M8 straps. M8 straps of each net
# repeat every 6 um, 1 um apart. Most of the drop lies where the current leaves a bump's strap, so M8 density
# counts more than M9 width there: in the own estimate, M8 every 6 um in place of 10 took lane 3's VDD drop from
# 6.5 to 4.9 mV, and a third M9 strap of each net only to 6.3 mV (runs/margin.rst). The M8 straps stay at the 2 um
# that the deck allows, and the M9 straps at the 4 um that passed its check before.
set m9_width 4.0
set m9_spacing 16.0
set m9_offset 8.0
# Offsets count from the core's edge. The horizontal straps are placed from the die's south edge instead, where
# they stood while the core began there: moved up with the core, an M6 VDD strap covered the tops of the sensor's
# pins, the router entered them from below, and 68 spacing markers stood against the sensor's obstruction.
proc die_offset {position pitch} {
  set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
  return [expr {round(1000 * fmod($position - $core_bottom + ceil($core_bottom / $pitch) * $pitch, $pitch)) / 1000.0}]
}
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 0.6 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset [die_offset 0.6 4.32] -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 8.64 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset [die_offset 4.0 6.0] -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $::env(BUMP_PITCH) \
  -offset $m9_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $::env(BUMP_PITCH) \
  -offset [expr {$m9_offset + 10.0}] -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts are spread so that neighbouring V6 and V8 vias keep the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
define_pdn_grid -name partitions -macro -cells {rfc_lane rfc_rate} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# SENSOR
# Over the sensor the grid has its own M7 straps, for VDD_SNS and VSS, and two M9 straps of VDD_SNS under the
# sensor's two bumps. VSS joins the core's M8 straps, which pass over it. VDD_SNS touches no core strap.
define_pdn_grid -name sensor -macro -cells rfc_tsensor -voltage_domains CORE
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 1.0 -nets {VDD_SNS VSS}
add_pdn_stripe -grid sensor -layer M9 -width 4.0 -pitch 15.0 -offset 5.5 -nets {VDD_SNS}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M7 M9}

pdngen

# BUMPS
# The block's supply pins are its bumps, 4 um squares on the M9 straps: one every BUMP_PITCH along the first
# strap of each pair, in rows centred on the die's height, and one at the middle of each VDD_SNS strap. The pins
# that the grid made at the outline are dropped.
set block [ord::get_db_block]
set bump [ord::microns_to_dbu 2.0]
set bump_pitch [ord::microns_to_dbu $::env(BUMP_PITCH)]
set bump_columns [dict create VDD [ord::microns_to_dbu $m9_offset] \
  VSS [ord::microns_to_dbu [expr {$m9_offset + $m9_width + $m9_spacing}]]]
set die_height [[$block getDieArea] dy]
set row_count [expr {$die_height / $bump_pitch}]
set bump_rows {}
for {set y [expr {($die_height - ($row_count - 1) * $bump_pitch) / 2}]} {$y < [[$block getDieArea] yMax]} \
  {incr y $bump_pitch} {
  lappend bump_rows $y
}
foreach name {VDD VSS VDD_SNS} {
  set net [$block findNet $name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  set bpin [odb::dbBPin_create $bterm]
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$name ne "VDD_SNS" && ($x - [dict get $bump_columns $name]) % $bump_pitch != 0} {
        continue
      }
      set rows [expr {$name eq "VDD_SNS" ? [list [expr {([$box yMin] + [$box yMax]) / 2}]] : $bump_rows}]
      foreach y $rows {
        if {$y - $bump >= [$box yMin] && $y + $bump <= [$box yMax]} {
          odb::dbBox_create $bpin [$box getTechLayer] [expr {$x - $bump}] [expr {$y - $bump}] [expr {$x + $bump}] [expr {$y + $bump}]
          incr count
        }
      }
    }
  }
  $bpin setPlacementStatus FIRM
  puts "$name: $count bumps"
}
