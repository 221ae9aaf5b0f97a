foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/placed.odb
read_sdc $::env(FUNC_SDC_FILE)
source $::env(SET_RC_TCL)
# The platform gives M8 and M9 no resistance, which stops the analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# The grid's own resistance, in ohms a square and a cut: the values that sign-off's ir group prints in its
# script. With the extraction rules' M8 and M9 alone, this estimate read the top's grid far too strong.
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                      M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
estimate_parasitics -placement
set block [ord::get_db_block]

# POWER AT SS
# Without a workload every input toggles in one cycle of five. Memories draw the specification's figures, and a
# partition at the top draws what its own estimate gave (MACRO_POWER, name and watts).
set_power_activity -input -activity 0.2
report_power
set macro_power [concat {fakeram_256x128 0.0025 fakeram7_256x32 0.001 fakeregfile_64x64 0.001} $::env(MACRO_POWER)]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

# STATIC DROP
# A partition is fed at its M6 pins. The top is fed at its bumps, each a source of the net's voltage.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set net [$net getName]
  set voltage [expr {[[$block findNet $net] getSigType] eq "POWER" ? 0.63 : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $voltage
  if {$::env(DESIGN_NAME) ne "gauze_rfc"} {
    analyze_power_grid -net $net -fed_at_ports
    continue
  }
  set sources $::env(RESULTS_DIR)/bumps_$net.csv
  set handle [open $sources w]
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $handle [format "%.3f, %.3f, %.3f, %.3f" [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [ord::dbu_to_microns [$box dx]] $voltage]
      }
    }
  }
  close $handle
  analyze_power_grid -net $net -vsrc $sources
}
