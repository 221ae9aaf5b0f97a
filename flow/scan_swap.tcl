set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# Each DFFHQN flop becomes the SDFH scan flop of the same drive, which has the same QN output. The pins differ,
# so the scan flop is a new instance that takes over the old one's nets and name. Its scan input stays open until
# the chains are stitched after global placement. Flops with an asynchronous clear have no scan twin.
set swapped 0
foreach inst [$block getInsts] {
  if {![regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name]} {
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "scan flops: $swapped"
