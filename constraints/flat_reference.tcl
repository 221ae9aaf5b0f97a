# PORT BUDGET REFERENCE
# The top's port budgets count from the mean clock arrival at its own registers, as the top's sign-off takes them.
# Read flat, the partitions' registers would join that mean and move it by some 10 ps, so the reference is the
# top's register whose latency lies nearest the top registers' mean at every corner.
proc ::flat_reference {clock} {
  set gaps {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set top {}
    dict for {pin time} $pins {
      set name [get_full_name $pin]
      if {[string first / $name] == [string last / $name]} {
        dict set top $pin $time
      }
    }
    if {[dict size $top] == 0} {
      error "flat_reference: no register of the top on $clock at $corner"
    }
    set mean [::clock_arrival::mean $top]
    dict for {pin time} $top {
      dict lappend gaps $pin [expr {abs($time - $mean)}]
    }
  }
  if {[dict size $gaps] == 0} {
    error "flat_reference: no register latency on $clock, so the tree is not built or not propagated"
  }
  set best ""
  dict for {pin pin_gaps} $gaps {
    set gap [tcl::mathfunc::max {*}$pin_gaps]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $pin $gap]
    }
  }
  return [list -clock $clock -reference_pin [lindex $best 0]]
}
