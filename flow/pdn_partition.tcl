# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the partition's supply pins, which the top's M7
# straps cross.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MEMORIES
# The memories' supply pins are M4 bars across the macro, reached by the M5 straps above them.
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memories -macro -cells [lsort -unique $memory_masters] -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# SUPPLY PINS
# The grid makes pins of every shape that meets the outline, rail ends on M1 and M2 included. Only the M6 straps
# stay pins, which is what the top connects to.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    set straps {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach strap $straps {
      odb::dbBox_create $bpin {*}$strap
    }
    $bpin setPlacementStatus FIRM
  }
}
