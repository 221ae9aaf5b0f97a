lassign $argv level out libraries sources

# LIBRARIES
# Slow corner at three thresholds, then the macros; the first file sets the units (ps, fF).
foreach library $libraries {
    read_liberty $library
}

# CELL CHOICE
# Every flop needs a scan twin: DFFHQx4 and DFFLQx4 have none, and the scan flops go in after the floorplan.
# Clock gates come from rfc_clock_gate alone, because an inferred gate would leave its test enable tied off.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# DESIGN
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count 8
if {$level eq "gauze_rfc"} {
    read_rtl -top $level -blackbox rfc_lane -blackbox rfc_rate {*}$sources
    set_reset_inputs {rst_n presetn}
} else {
    read_rtl -top $level {*}$sources
    set_reset_inputs {rst_n}
}
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Port budgets count from the registers' mean clock arrival, so no port path pays for the depth of the clock tree.
set_clock_latency 0 [all_clocks]

# Clock gates and the reset synchronizers' test bypass stay as written, also where an input is constant.
set gates [get_cells -quiet -hierarchical {*u_icg *u_bypass *u_mode_inverter *u_reset_inverter}]
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
file mkdir $out
synthesize -stages $out/stages

# RESULTS
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
