# Top scan chains

# Take the top chains' scan outputs off their tie. Synthesis shares one tie
# net among them and other constant inputs, and the stitch wants a scan output
# that only a tie drives.
global block
set block [ord::get_db_block]
foreach entry $::env(SCAN_CHAINS) {
  set port [$block findBTerm "scan_out\[[lindex [split $entry :] 0]\]"]
  set net [$port getNet]
  if {$net eq "NULL"} continue
  $port disconnect
  set loads [$net getITerms]
  if {[llength [$net getBTerms]] == 0 && [llength $loads] == 1
      && [string match TIE* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $loads 0] getInst]
    odb::dbNet_destroy $net
  }
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# Find the flop that drives a chain's scan output
proc chain_end {chain} {
  set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 741 "scan_out\[$chain\] is driven by no flop."
}

# Find the flop whose QN feeds a given flop's SI
proc chain_previous {inst} {
  foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Move a synchronizer's first stage off the end of each chain.
# The first stage must feed its second stage alone, and a scan output port
# behind it would be a second load that case analysis does not remove.
foreach entry $::env(SCAN_CHAINS) {
  set chain [lindex [split $entry :] 0]
  set last [chain_end $chain]
  if {![string match *first_stage* [$last getName]]} continue
  set previous [chain_previous $last]
  if {$previous eq "" || [string match *first_stage* [$previous getName]]} {
    utl::error FLW 742 "Chain $chain ends on [$last getName], which cannot be swapped with its neighbour."
  }
  set into_previous [[$previous findITerm SI] getNet]
  set port [$::block findBTerm "scan_out\[$chain\]"]
  set last_out [$port getNet]
  set previous_out [[$previous findITerm QN] getNet]
  $port disconnect
  [$last findITerm SI] disconnect
  [$previous findITerm SI] disconnect
  [$last findITerm SI] connect $into_previous
  [$previous findITerm SI] connect $last_out
  $port connect $previous_out
  puts "top_scan: chain $chain now ends on [$previous getName], not on [$last getName]"
}

# Check that no chain ends on a first stage
foreach entry $::env(SCAN_CHAINS) {
  set chain [lindex [split $entry :] 0]
  set last [chain_end $chain]
  if {[string match *first_stage* [$last getName]]} {
    utl::error FLW 743 "Chain $chain still ends on [$last getName]."
  }
  puts "top_scan: chain $chain ends on [string map {\\ {}} [$last getName]]"
}
