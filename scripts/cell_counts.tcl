lassign $argv netlist top
if {$netlist eq ""} {
    puts stderr "usage: tclsh scripts/cell_counts.tcl NETLIST \[TOP\]"
    exit 2
}

# INSTANCES BY MODULE
set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
set name ""
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+\\?([^\s(;]+)} $line -> name]} {
        set instances($name) {}
        if {$top eq ""} {
            set top $name
        }
    } elseif {$name ne "" && [regexp {^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(} $line -> cell]} {
        if {$cell ni $keywords} {
            dict incr instances($name) $cell
        }
    }
}
close $channel
if {![info exists instances($top)]} {
    puts stderr "cell_counts: no module $top in $netlist"
    exit 1
}
set modules [array get instances]

# Modules of the netlist are expanded into their cells.
proc flatten {modules name} {
    set flat {}
    dict for {cell count} [dict get $modules $name] {
        if {[dict exists $modules $cell]} {
            dict for {inner number} [flatten $modules $cell] {
                dict incr flat $inner [expr {$count * $number}]
            }
        } else {
            dict incr flat $cell $count
        }
    }
    return $flat
}
set flat [flatten $modules $top]

# CLASSES
array set count {cells 0 buffers 0 inverters 0 ties 0 registers 0 gates 0 physical 0 R 0 L 0 SL 0}
set macros {}
dict for {cell number} $flat {
    if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$} $cell -> base flavour]} {
        dict incr macros $cell $number
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $base]} {
        incr count(physical) $number
        continue
    }
    incr count(cells) $number
    incr count($flavour) $number
    switch -regexp -- $base {
        {^(BUF|HB)} { incr count(buffers) $number }
        {^INV} { incr count(inverters) $number }
        {^TIE} { incr count(ties) $number }
        {^(DFF|SDF)} { incr count(registers) $number }
        {^ICG} { incr count(gates) $number }
    }
}

# REPORT
proc share {part whole} {
    if {$whole == 0} {
        return "-"
    }
    format "%.1f%%" [expr {100.0 * $part / $whole}]
}
puts "netlist                     $netlist"
puts "top                         $top"
puts [format "%-27s %d" "standard cells" $count(cells)]
puts [format "%-27s %d" "buffers" $count(buffers)]
puts [format "%-27s %d" "tie cells" $count(ties)]
puts [format "%-27s %d" "cells less buffers and ties" [expr {$count(cells) - $count(buffers) - $count(ties)}]]
puts [format "%-27s %d" "inverters" $count(inverters)]
puts [format "%-27s %d" "flip-flops" $count(registers)]
puts [format "%-27s %d" "clock gates" $count(gates)]
puts [format "%-27s %d" "fill, decap and tap cells" $count(physical)]
puts [format "%-27s %d (%s)" "RVT" $count(R) [share $count(R) $count(cells)]]
puts [format "%-27s %d (%s)" "LVT" $count(L) [share $count(L) $count(cells)]]
puts [format "%-27s %d (%s)" "SLVT" $count(SL) [share $count(SL) $count(cells)]]
dict for {cell number} $macros {
    puts [format "%-27s %d" "macro $cell" $number]
}
