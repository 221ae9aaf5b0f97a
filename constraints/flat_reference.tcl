# REGISTER ARRIVALS
# The helper's procs differ between the layout tool and OpenSTA, where the flat check runs. Both give each
# register's latency at each corner, here as {corner {pin seconds}}.
proc ::flat_register_arrivals {clock} {
  if {[info commands ::clock_arrival::sinks] ne ""} {
    return [::clock_arrival::sinks $clock]
  }
  set found {}
  dict for {pin corners} [lindex [::clock_arrival::measure $clock] 1] {
    dict for {corner time} $corners {
      dict set found $corner $pin $time
    }
  }
  return $found
}

# PORT BUDGET REFERENCE
# The top's port budgets count from the mean clock arrival at its own registers, as the top's sign-off takes them.
# Read flat, the partitions' registers would join that mean and move it by some 10 ps, so the reference is the
# top's register whose latency lies nearest the top registers' mean at every corner.
proc ::flat_reference {clock} {
  set gaps {}
  dict for {corner pins} [::flat_register_arrivals $clock] {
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
    set mean [expr {[tcl::mathop::+ {*}[dict values $top]] / [dict size $top]}]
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
