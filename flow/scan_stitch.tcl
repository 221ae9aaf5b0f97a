set block [ord::get_db_block]

# CLOCK OF A FLOP
# The clock pin is followed back through clock gates and buffers to the port that drives it.
proc clock_root {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# FREE SCAN PORTS
# A scan input that drives nothing and a scan output that a tie cell drives, directly or through a port buffer,
# belong to this level's own chains.
proc tied_off {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 1
  }
  set master [[$driver getInst] getMaster]
  if {[string match TIE* [$master getName]]} {
    return 1
  }
  set input [[$driver getInst] findITerm A]
  if {[string match BUF* [$master getName]] && $input ne "NULL"} {
    return [tied_off [$input getNet]]
  }
  return 0
}

set free_inputs {}
set free_outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[string match scan_in* [$bterm getName]] && [$net getITermCount] == 0} {
    lappend free_inputs $bterm
  }
  if {[string match scan_out* [$bterm getName]] && [tied_off $net]} {
    lappend free_outputs $bterm
  }
}
set by_x {apply {{a b} {expr {[lindex [$a getFirstPinLocation] 1] - [lindex [$b getFirstPinLocation] 1]}}}}
set free_inputs [lsort -command $by_x $free_inputs]
set free_outputs [lsort -command $by_x $free_outputs]

# FLOPS BY DOMAIN
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
}

set chain_total 0
foreach entry $::env(SCAN_CHAINS) {
  incr chain_total [lindex [split $entry :] 1]
}
if {[llength $free_inputs] != $chain_total || [llength $free_outputs] != $chain_total} {
  error "SCAN_CHAINS asks for $chain_total chains, the netlist has [llength $free_inputs] free scan inputs and [llength $free_outputs] free scan outputs"
}
foreach clock [dict keys $domains] {
  if {$clock ni [lmap entry $::env(SCAN_CHAINS) {lindex [split $entry :] 0}]} {
    error "[llength [dict get $domains $clock]] scan flops on clock '$clock', which SCAN_CHAINS does not name"
  }
}

# CHAINS
# Chains are stitched by placement, per clock domain, in the counts that SCAN_CHAINS gives (clock:chains). The
# flops of a domain are cut into columns of equal count by x. Each chain runs away from the scan pins along the
# west half of its column and back along the east half, so both of its ends lie near the pins.
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set pins_north [expr {[lindex [[lindex $free_inputs 0] getFirstPinLocation] 2] > $die_middle}]
set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock count
  set flops [lsort -real -index 1 [lmap inst [dict get $domains $clock] {list $inst {*}[location $inst]}]]
  set length [expr {int(ceil([llength $flops] / double($count)))}]
  for {set column 0} {$column < $count} {incr column} {
    set members [lrange $flops [expr {$column * $length}] [expr {($column + 1) * $length - 1}]]
    set half [expr {[llength $members] / 2}]
    set out_leg [lsort -real -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set back_leg [lsort -real -decreasing -index 2 [lrange $members $half end]]
    if {$pins_north} {
      set out_leg [lreverse $out_leg]
      set back_leg [lreverse $back_leg]
    }
    set chain [lmap member [concat $out_leg $back_leg] {lindex $member 0}]

    # A chain must not end on the first stage of a synchronizer, whose output would then reach a scan pin.
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [string match *first_stage* [[lindex $chain $last] getName]]} {
      incr last -1
    }
    if {$last < [llength $chain] - 1} {
      set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    }
    lappend chains $chain
  }
}

# STITCHING
# The free ports are taken west to east, by domain in the order that SCAN_CHAINS gives and by column within a
# domain. Each domain's chains thus keep fixed ports, which the constraints clock by that domain.
set index 0
foreach chain $chains {
  set net [[lindex $free_inputs $index] getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${index}_[$flop getId]"]
      $output connect $net
    }
  }
  # The chain's last flop takes the place of the tie cell: it drives the port buffer, or else the port itself.
  set scan_out [lindex $free_outputs $index]
  set port_net [$scan_out getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $port_net
    $scan_out disconnect
    $scan_out connect $net
  }
  if {[$tie_net getITermCount] <= 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [$tie_net getFirstOutput]
    if {$tie ne "NULL"} {
      odb::dbInst_destroy [$tie getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  puts "chain $index: [llength $chain] flops, [[lindex $free_inputs $index] getName] to [$scan_out getName]"
  incr index
}
