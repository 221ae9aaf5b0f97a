# HAND-OFF FILES ALONE
# The constraints must read with the netlists and Liberty only, so no line may fetch a procedure from elsewhere.
set handle [open $::env(HANDOFF_SDC)]
set text [read $handle]
close $handle
set number 0
foreach line [split $text \n] {
  incr number
  if {![string match #* [string trim $line]] && [regexp {source|/opt/signoff|at_mean_arrival} $line]} {
    puts "STANDALONE $::env(HANDOFF_MODE) FAIL: line $number of $::env(HANDOFF_SDC) reaches outside: $line"
    exit 1
  }
}

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(HANDOFF_TOP)
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  puts "STANDALONE $::env(HANDOFF_MODE) FAIL: $message"
  exit 1
}

# CONSTRAINTS AS READ
set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
puts "clocks: $clocks"
set reference_pins [regexp -all -inline {reference_pin \[get_pins \{([^\}]+)\}\]} $text]
if {[llength $reference_pins] == 0} {
  puts "STANDALONE $::env(HANDOFF_MODE) FAIL: no mean-arrival register named in $::env(HANDOFF_SDC)"
  exit 1
}
foreach {- name} $reference_pins {
  if {[get_pins -quiet $name] eq ""} {
    puts "STANDALONE $::env(HANDOFF_MODE) FAIL: no register pin $name in the netlist"
    exit 1
  }
  puts "mean-arrival register: $name"
}
foreach clock {clk pclk} {
  if {$clock ni $clocks} {
    puts "STANDALONE $::env(HANDOFF_MODE) FAIL: no clock $clock"
    exit 1
  }
}
puts "STANDALONE $::env(HANDOFF_MODE) PASS: $::env(HANDOFF_SDC) read with [llength $::env(HANDOFF_NETLISTS)] netlists"
