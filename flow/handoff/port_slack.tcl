foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_sdc $::env(HANDOFF_SDC)
source $::env(HANDOFF_SET_RC)
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_WORK_SPEF)
read_spef $::env(HANDOFF_WORK_SPEF)

# PORT SLACK BY INTERFACE
# Each port's slack against its budget in the hand-off constraints, the worst of each interface and direction.
set check $::env(HANDOFF_CHECK)
set property [dict get {setup slack_max hold slack_min} $check]
set groups {}
set handle [open $::env(HANDOFF_PIN_ORDER)]
foreach line [split [read $handle] \n] {
  if {[string match #* $line] || [string match order,* $line] || $line eq ""} {
    continue
  }
  lassign [split $line ,] - pin group
  dict set groups $pin $group
}
close $handle

set worst {}
set untimed 0
set every [open $::env(HANDOFF_REPORT) w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {![dict exists $groups $name] || $name in {clk pclk}} {
    continue
  }
  set value [get_property $port $property]
  if {abs($value) > 1e20} {
    puts $every "$name none"
    incr untimed
    continue
  }
  puts $every [format "%s %.1f" $name $value]
  set key "[dict get $groups $name] [string range [get_property $port direction] 0 2]"
  if {![dict exists $worst $key] || $value < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $value $name]
  }
}
close $every
set handle [open $::env(HANDOFF_SUMMARY) w]
puts $handle [format "%-8s %-4s %10s  %s" interface dir "$check ps" "worst port"]
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] value name
  puts $handle [format "%-8s %-4s %10.1f  %s" {*}$key $value $name]
}
puts $handle "ports without a timed path: $untimed"
close $handle
