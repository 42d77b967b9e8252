# scan flops and chains before the grid, since scan_replace crashes once the grid is built
scan_replace

set_dft_config -max_chains $::env(STE_SCAN_CHAINS) -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_chain_in_{}} \
  -scan_out_name_pattern {scan_chain_out_{}}
with_output_to_variable plan { report_dft_plan -verbose }
execute_dft_plan

# each chain moves onto the next declared scan port of its clock
set block [ord::get_db_block]
foreach entry $::env(STE_SCAN_PORTS) {
  lassign [split $entry :] clock port
  lappend free($clock) $port
}
set chains [regexp -all -inline {Scan chain 'chain_(\d+)' has \d+ cells[^\n]*\n\s*\n\s*\S+ \((\w+),} $plan]
foreach {match chain clock} $chains {
  if {![info exists free($clock)] || ![llength $free($clock)]} {
    error "no declared scan port left for chain $chain on $clock"
  }
  set free($clock) [lassign $free($clock) port]
  set chain_in [$block findBTerm scan_chain_in_$chain]
  set chain_out [$block findBTerm scan_chain_out_$chain]
  set port_in [$block findBTerm "scan_in\[$port\]"]
  set port_out [$block findBTerm "scan_out\[$port\]"]

  set port_net [$port_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$port\]"]
    $port_in connect $port_net
  }
  set temporary [$chain_in getNet]
  foreach iterm [$temporary getITerms] {
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbBTerm_destroy $chain_in
  odb::dbNet_destroy $temporary

  # the declared output leaves the tie cell that the netlist gave it
  set tied [$port_out getNet]
  $port_out disconnect
  $port_out connect [$chain_out getNet]
  odb::dbBTerm_destroy $chain_out
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  set unused [$block findNet scan_chain_out_$chain]
  if {$unused ne "NULL" && ![llength [$unused getITerms]] && ![llength [$unused getBTerms]]} {
    odb::dbNet_destroy $unused
  }

  # the chain's record names the declared ports, or the DEF writer meets the destroyed ones
  foreach record [[$block getDft] getScanChains] {
    if {[$record getName] eq "chain_$chain"} {
      $record setScanIn $port_in
      $record setScanOut $port_out
    }
  }
  puts "scan chain $chain on $clock: scan_in\[$port\] to scan_out\[$port\]"
}
foreach clock [array names free] {
  if {[llength $free($clock)]} {
    error "scan ports $free($clock) of $clock got no chain"
  }
}
