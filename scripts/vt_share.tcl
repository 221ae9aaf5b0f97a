lassign $argv netlist limit
if {$netlist eq ""} {
    puts stderr "usage: tclsh scripts/vt_share.tcl NETLIST \[LIMIT_PERCENT\]"
    exit 2
}
if {$limit eq ""} {
    set limit 35
}

set channel [open $netlist]
set text [read $channel]
close $channel

# COUNT BY THRESHOLD
# Fill, decap and tap cells carry no logic and are left out.
array set count {R 0 L 0 SL 0 SRAM 0}
set pattern {(?n)^\s*(\w+)_ASAP7_75t_(R|L|SL|SRAM)\s+\S+\s*\(}
foreach {whole base flavour} [regexp -all -inline $pattern $text] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $base]} continue
    incr count($flavour)
}
set total [expr {$count(R) + $count(L) + $count(SL) + $count(SRAM)}]
if {$total == 0} {
    puts stderr "vt_share: no standard cell in $netlist"
    exit 1
}

set share [expr {100.0 * $count(SL) / $total}]
puts [format "cells %d  RVT %d  LVT %d  SLVT %d  SLVT share %.1f%% (limit %s%%)" \
    $total $count(R) $count(L) $count(SL) $share $limit]
if {$share > $limit} {
    puts stderr [format "vt_share: SLVT share %.1f%% is above %s%%" $share $limit]
    exit 1
}
