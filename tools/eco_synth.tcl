lassign $argv module out libraries sources

# LIBRARIES
foreach library $libraries {
    read_liberty $library
}

# CELL CHOICE AND DESIGN
# The partition's own rules (tools/synth.tcl), for one module alone and an ideal clock at the partition's period.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count 2
read_rtl -top $module {*}$sources
create_clock -name clk -period 714 [get_ports clk]
set_clock_latency 0 [all_clocks]

# SYNTHESIS
file mkdir $out
synthesize -stages $out/stages
write_register_record $out/registers.tsv
write_netlist $out/synth.v
