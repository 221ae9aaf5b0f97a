lassign $argv top chain_list
set netlists [lrange $argv 2 end]

# Output pins of the kit's cells, the memories and the sensor
set leaf_outputs {Y Q QN GCLK CON SN H L rd_out rdata_out code valid}
set problems {}

proc problem {text} {
  lappend ::problems $text
  puts "error: $text"
}

# NAMES
# An escaped name that is a plain identifier is that identifier.
proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
    if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)$} $text]} {
      return $text
    }
    return "\\$text"
  }
  return $text
}

proc range_bits {msb lsb} {
  set bits {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    lappend bits $bit
  }
  return $bits
}

# Bits of a connection or assignment, most significant first.
proc expand {module text} {
  set text [string trim $text]
  if {$text eq ""} {
    return {}
  }
  if {[string index $text 0] eq "\{"} {
    set bits {}
    set depth 0
    set start 1
    set inner [string range $text 0 end-1]
    for {set index 1} {$index < [string length $inner]} {incr index} {
      set character [string index $inner $index]
      if {$character eq "\{"} {
        incr depth
      } elseif {$character eq "\}"} {
        incr depth -1
      } elseif {$character eq "," && $depth == 0} {
        lappend bits {*}[expand $module [string range $inner $start [expr {$index - 1}]]]
        set start [expr {$index + 1}]
      }
    }
    lappend bits {*}[expand $module [string range $inner $start end]]
    return $bits
  }
  if {[regexp {^(\d+)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)$} $text -> width base digits]} {
    set digits [string map {_ ""} $digits]
    if {[regexp {[xXzZ]} $digits]} {
      return [lrepeat $width "1'bx"]
    }
    set value [expr {[string tolower $base] eq "b" ? "0b$digits" : ([string tolower $base] eq "h" ? "0x$digits" : $digits)}]
    return [lmap bit [range_bits [expr {$width - 1}] 0] {expr {($value >> $bit) & 1 ? "1'b1" : "1'b0"}}]
  }
  if {[regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$} $text -> name msb lsb]} {
    set name [net_name $name]
    return [lmap bit [range_bits $msb $lsb] {string cat $name "\[$bit\]"}]
  }
  if {[regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\[\s*(\d+)\s*\]$} $text -> name bit]} {
    return [list "[net_name $name]\[$bit\]"]
  }
  set name [net_name $text]
  if {[dict exists $::ranges $module $name]} {
    lassign [dict get $::ranges $module $name] msb lsb
    return [lmap bit [range_bits $msb $lsb] {string cat $name "\[$bit\]"}]
  }
  return [list $name]
}

# PARSING
# Per module: port directions and ranges, and each instance's type, name and connections.
set modules {}
set ranges {}
set instances {}
set assigns {}
set ports {}

foreach path $netlists {
  if {![file readable $path]} {
    puts "error: no netlist $path"
    exit 1
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  regsub -all {\(\*[^\n]*?\*\)} $text {} text

  set module ""
  foreach statement [split $text ";"] {
    if {[regexp {^\s*endmodule\s*(.*)$} $statement -> statement]} {
      set module ""
    }
    set statement [string trim $statement]
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s+(\S+?)\s*[(#]} $statement -> name]} {
      set module $name
      dict set modules $module $path
      dict set ranges $module {}
      dict set instances $module {}
      dict set assigns $module {}
      dict set ports $module {}
      continue
    }
    if {$module eq ""} {
      continue
    }
    if {[regexp {^(input|output|inout|wire|tri|supply0|supply1)\s+(.*)$} $statement -> kind rest]} {
      set msb ""
      regexp {^\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$} $rest -> msb lsb rest
      foreach name [split $rest ","] {
        set name [net_name $name]
        if {$msb ne ""} {
          dict set ranges $module $name [list $msb $lsb]
        }
        if {$kind in {input output inout}} {
          dict set ports $module $name $kind
        }
      }
      continue
    }
    if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
      dict lappend assigns $module [list $left $right]
      continue
    }
    if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> type name body]} {
      set connections {}
      foreach {- pin expression} [regexp -all -inline {\.\s*([A-Za-z_][A-Za-z0-9_$]*)\s*\(([^()]*)\)} $body] {
        dict set connections $pin $expression
      }
      dict lappend instances $module [list $type [net_name $name] $connections]
    }
  }
}

if {![dict exists $modules $top]} {
  puts "error: no module $top in $netlists"
  exit 1
}

# DRIVERS
# Nets are bits; a driver is a port, an assignment or an instance's output pin.
set drivers {}
set expanded {}

proc port_bits {module port} {
  if {[dict exists $::ranges $module $port]} {
    lassign [dict get $::ranges $module $port] msb lsb
    return [lmap bit [range_bits $msb $lsb] {string cat $port "\[$bit\]"}]
  }
  return [list $port]
}

proc build_drivers {module} {
  if {[dict exists $::drivers $module]} {
    return
  }
  set map {}
  dict for {port direction} [dict get $::ports $module] {
    if {$direction eq "input"} {
      foreach bit [port_bits $module $port] {
        dict set map $bit [list port $bit]
      }
    }
  }
  foreach pair [dict get $::assigns $module] {
    lassign $pair left right
    foreach target [expand $module $left] source [expand $module $right] {
      dict set map $target [list assign $source]
    }
  }
  set index 0
  set all {}
  foreach instance [dict get $::instances $module] {
    lassign $instance type name connections
    set bits {}
    dict for {pin expression} $connections {
      set pin_bits [expand $module $expression]
      dict set bits $pin $pin_bits
      if {[dict exists $::modules $type]} {
        set output [expr {[dict exists $::ports $type $pin] && [dict get $::ports $type $pin] eq "output"}]
      } else {
        set output [expr {$pin in $::leaf_outputs}]
      }
      if {$output} {
        set position 0
        foreach bit $pin_bits {
          if {[dict exists $map $bit]} {
            dict set map $bit [list multiple $bit]
          } else {
            dict set map $bit [list instance $index $pin $position]
          }
          incr position
        }
      }
    }
    lappend all $bits
    incr index
  }
  dict set ::drivers $module $map
  dict set ::expanded $module $all
}

# Position of a port bit in an instance's connection list.
proc bit_position {module port bit} {
  set position 0
  foreach candidate [port_bits $module $port] {
    if {$candidate eq $bit} {
      return $position
    }
    incr position
  }
  return -1
}

# TRACING
# From a scan output back through flops' SI, buffers, inverters and levels of hierarchy to a scan input.
set on_chain {}

proc trace {out_bit} {
  set module $::top
  set frames {}
  set net $out_bit
  set flops 0
  set inverted 0
  set scope ""
  set name $out_bit
  while 1 {
    build_drivers $module
    if {$net eq ""} {
      problem "$out_bit: an input of $scope$name is open"
      return {}
    }
    if {[string match "1'b*" $net]} {
      problem "$out_bit: tied to $net in $module"
      return {}
    }
    if {![dict exists $::drivers $module $net]} {
      problem "$out_bit: net $net in $module has no driver"
      return {}
    }
    set driver [dict get $::drivers $module $net]
    switch [lindex $driver 0] {
      multiple {
        problem "$out_bit: net $net in $module has several drivers"
        return {}
      }
      assign {
        set net [lindex $driver 1]
      }
      port {
        if {[llength $frames] == 0} {
          if {![regexp {^scan_in\[(\d+)\]$} $net -> in_index]} {
            problem "$out_bit: reaches input $net"
            return {}
          }
          return [list $in_index $flops $inverted]
        }
        lassign [lindex $frames end] module index scope
        set frames [lrange $frames 0 end-1]
        set child [lindex [dict get $::instances $module] $index 0]
        regexp {^([^\[]+)} $net -> port
        set bits [dict get [lindex [dict get $::expanded $module] $index] $port]
        set net [lindex $bits [bit_position $child $port $net]]
      }
      instance {
        lassign $driver - index pin position
        lassign [lindex [dict get $::instances $module] $index] type name
        set bits [lindex [dict get $::expanded $module] $index]
        if {[dict exists $::modules $type]} {
          lappend frames [list $module $index $scope]
          set scope "$scope$name/"
          set module $type
          set net [lindex [port_bits $type $pin] $position]
          continue
        }
        if {[string match SDF* $type] && $pin eq "QN"} {
          if {[dict exists $::on_chain "$scope$name"]} {
            problem "$out_bit: flop $scope$name is already on [dict get $::on_chain $scope$name]"
            return {}
          }
          dict set ::on_chain "$scope$name" $out_bit
          incr flops
          set inverted [expr {!$inverted}]
          set net [lindex [dict get $bits SI] 0]
        } elseif {[regexp {^(BUF|HB)} $type] && $pin eq "Y"} {
          set net [lindex [dict get $bits A] 0]
        } elseif {[regexp {^(INV|CKINVDC)} $type] && $pin eq "Y"} {
          set inverted [expr {!$inverted}]
          set net [lindex [dict get $bits A] 0]
        } else {
          problem "$out_bit: passes through $type $scope$name ($pin)"
          return {}
        }
      }
    }
  }
}

# FLOPS BELOW THE TOP
proc count_flops {module counts} {
  foreach instance [dict get $::instances $module] {
    set type [lindex $instance 0]
    if {[dict exists $::modules $type]} {
      set counts [count_flops $type $counts]
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $type]} {
      regsub {x[0-9p]+(DC)?_ASAP7_75t_.*$} $type {} kind
      dict incr counts $kind
    }
  }
  return $counts
}

# CHAINS
set outputs [port_bits $top scan_out]
set inputs_used {}
set lines {}
foreach out_bit $outputs {
  regexp {\[(\d+)\]} $out_bit -> out_index
  set result [trace $out_bit]
  if {$result eq ""} {
    continue
  }
  lassign $result in_index flops inverted
  if {[dict exists $inputs_used $in_index]} {
    problem "scan_in\[$in_index\] feeds both scan_out\[[dict get $inputs_used $in_index]\] and scan_out\[$out_index\]"
  }
  dict set inputs_used $in_index $out_index
  if {$flops == 0} {
    problem "scan_out\[$out_index\] has no flop between it and scan_in\[$in_index\]"
  }
  lappend lines [list $out_index $in_index $flops $inverted]
}

set counts [count_flops $top {}]
set scan_flops 0
dict for {kind count} $counts {
  if {[string match SDF* $kind]} {
    incr scan_flops $count
  }
}
set chained [dict size $on_chain]
if {$chained != $scan_flops} {
  problem "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
}

set handle [open $chain_list w]
foreach line [lsort -integer -index 0 $lines] {
  puts $handle $line
}
close $handle

set lengths [lmap line $lines {lindex $line 2}]
if {[llength $lengths]} {
  puts "$top: [llength $lines] of [llength $outputs] chains traced, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $chained of $scan_flops scan flops chained"
}
dict for {kind count} $counts {
  if {![string match SDF* $kind]} {
    puts "$top: $count $kind flops without scan"
  }
}
if {[llength $problems]} {
  puts "$top: [llength $problems] chain faults"
  exit 1
}
