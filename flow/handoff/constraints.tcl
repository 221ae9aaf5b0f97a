define_corners slow fast
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(HANDOFF_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(HANDOFF_DB)

# REPLAY
# The hand-off file is read back alone, and the timer's own copy of it must equal that of the project's files.
if {$::env(HANDOFF_STAGE) eq "replay"} {
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp $::env(HANDOFF_WRITTEN)
  exit
}

# PARASITICS
# The mean arrival is taken on the extracted tree, which the hand-off netlist and SPEF carry.
source $::env(HANDOFF_SET_RC)
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_WORK_SPEF)
read_spef -corner slow $::env(HANDOFF_WORK_SPEF)
read_spef -corner fast $::env(HANDOFF_WORK_SPEF)

# PROJECT CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_WRITTEN)

# RESOLVED TEXT
# The project's files are joined into one. The sign-off procedure that finds the register nearest the routed
# tree's mean arrival is called here, at SS and FF together, and each call in the text is replaced by its answer,
# with the register as a plain pin name. The procedure also propagates the clocks, which the hand-off file does
# itself.
proc resolved_call {clock} {
  set answer [at_mean_arrival $clock]
  if {[llength $answer] != 4 || [lindex $answer 2] ne "-reference_pin"} {
    error "no mean-arrival register for $clock: $answer"
  }
  set pin [get_full_name [lindex $answer 3]]
  puts [format "%s: mean arrival %.1f ps at SS, %.1f ps at FF, register %s" $clock \
    [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast] $pin]
  return "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
}

proc resolved_lines {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set lines {}
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
      lappend lines {*}[resolved_lines [file join [file dirname $path] $name]]
    } elseif {[regexp {^source /opt/signoff/\S+$} $line]} {
      lappend lines "# Port budgets count from the routed tree's mean clock arrival, at the registers named below."
      foreach clock {clk pclk} {
        lappend lines [format "# %s reaches its registers %.1f ps after its edge at SS and %.1f ps at FF, on average." \
          $clock [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
      }
      lappend lines "# Both are driven through the BUFx2 set above." "set_propagated_clock \[all_clocks\]"
    } else {
      while {[regexp -indices {\[at_mean_arrival (\w+)\]} $line call clock]} {
        set name [string range $line {*}$clock]
        set line [string replace $line {*}$call [resolved_call $name]]
      }
      lappend lines $line
    }
  }
  return $lines
}

set lines [resolved_lines $::env(HANDOFF_MODE_SDC)]
foreach line $lines {
  if {![string match #* [string trim $line]] && [regexp {source|/opt/signoff|at_mean_arrival} $line]} {
    error "unresolved line in the hand-off constraints: $line"
  }
}
set handle [open $::env(HANDOFF_SDC) w]
puts $handle "# [file tail $::env(HANDOFF_SDC)]: $::env(HANDOFF_MODE_SDC) of commit $::env(HANDOFF_COMMIT),"
puts $handle "# resolved on the routed database of $::env(HANDOFF_DB_TIME)."
puts $handle ""
puts $handle [join $lines \n]
close $handle
