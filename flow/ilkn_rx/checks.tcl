# SCAN CHAINS
# Every scan flop, whatever its drive, must take SI from a chain: the
# previous flop, a lockup latch or a scan input. The stitcher matches flops
# by the swap table, so a flop that was resized before stitching (to SDFHx4,
# say) would be left out with SI open, and this finds it.
proc check_scan_chains {} {
  set block [ord::get_db_block]
  set flops 0
  set open {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$inst findITerm SI] eq "NULL"} {
      continue
    }
    incr flops
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL" || ([net_driver $net] eq "NULL" && [llength [$net getBTerms]] == 0)} {
      lappend open [$inst getName]
    }
  }
  puts "scan chains: $flops scan flops, [llength $open] without a chain input"
  foreach name [lrange $open 0 19] {
    puts "  no chain input: $name"
  }
  return [llength $open]
}
