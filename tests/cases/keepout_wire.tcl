# Scratch copy of the placed top with one signal net routed across the keep-out
read_db build/wbuf/placed.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} break
}

# An M6 run west to east 10 um below the north edge, then up on M7
set y [expr {[$die yMax] - [ord::microns_to_dbu 10]}]
set x0 [expr {[$die xMax] - [ord::microns_to_dbu 60]}]
set x1 [expr {[$die xMax] - [ord::microns_to_dbu 20]}]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M6] ROUTED
$encoder addPoint $x0 $y
$encoder addPoint $x1 $y
$encoder addTechVia [$tech findVia VIA67]
$encoder addPoint $x1 [expr {$y + [ord::microns_to_dbu 5]}]
$encoder end
puts "Routing [$net getName] on M6 and M7 across the keep-out"

file mkdir build/check_targets
write_db build/check_targets/keepout_wire.odb
