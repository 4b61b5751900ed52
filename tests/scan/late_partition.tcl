# Fault for the chain check at the top: chain 0 takes its first top flop
# ahead of the partition, as the chains ran before the partition came
# first. The check must report the chain as entering its partition late.
source flow/common.tcl
read_db $::env(ODB)

set block [ord::get_db_block]
set partition [$block findInst u_port0]
set scan_in [$partition findITerm "scan_in\[0\]"]
set scan_out [$partition findITerm "scan_out\[0\]"]
set port_net [$scan_in getNet]
set return_net [$scan_out getNet]

# the first top flop of the chain, on the partition's return net
set first {}
foreach iterm [$return_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
if {$first eq {}} {
  error "no flop takes u_port0/scan_out\[0\] directly"
}
set first_net [[$first findITerm QN] getNet]

# port -> first flop -> partition -> the rest of the chain
set loads {}
foreach iterm [$first_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
[$first findITerm SI] disconnect
[$first findITerm SI] connect $port_net
$scan_in disconnect
$scan_in connect $first_net
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $return_net
}
puts "[$first getName] moved ahead of u_port0/scan_in\[0\]"
write_db $::env(FAULT_ODB)
