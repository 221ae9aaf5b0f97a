# PORT BUDGET REFERENCE
# The top's port budgets count from the mean clock arrival at its own registers, as the top's sign-off takes them.
# Read flat, the partitions' registers would join that mean and move it by some 10 ps, so the reference is the top's
# register clock pin nearest the mean of the top's own registers.
proc ::flat_reference {clock} {
  foreach other [all_clocks] {
    set_propagated_clock $other
  }
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[string first / $name] != [string last / $name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      dict set arrivals $pin $arrival
    }
  }
  if {[dict size $arrivals] == 0} {
    error "flat_reference: no register of the top on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set best ""
  dict for {pin arrival} $arrivals {
    if {$best eq "" || abs($arrival - $mean) < [lindex $best 1]} {
      set best [list $pin [expr {abs($arrival - $mean)}]]
    }
  }
  return [list -clock $clock -reference_pin [lindex $best 0]]
}
