# Scratch copy of the placed slice in which chain 2 skips its 101st flop, so
# the chain is one flop short of the list and its parity flips
set source_db [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "build/wbuf_slice/3_place.odb"}]
set chain_list [file join [file dirname $source_db] scan_chains.txt]
read_db $source_db

# Chain 2 from the list
set flops {}
set inside 0
set file [open $chain_list]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> number]} {
    set inside [expr {$number == 2}]
  } elseif {$inside} {
    lappend flops [string trim $line]
  }
}
close $file

set block [ord::get_db_block]
set before [$block findInst [lindex $flops 99]]
set skipped [$block findInst [lindex $flops 100]]
set after [$block findInst [lindex $flops 101]]
if {$before eq "NULL" || $skipped eq "NULL" || $after eq "NULL"} {
  error "chain 2 of $chain_list does not match $source_db"
}
puts "Chain 2: [$after getName] now shifts from [$before getName], past [$skipped getName]"
set scan_input [$after findITerm SI]
$scan_input disconnect
$scan_input connect [[$before findITerm QN] getNet]

file mkdir build/scan_sim/cases
write_db build/scan_sim/cases/scan_chain_skip.odb
