# Scratch copy of the placed top with one buffer moved into the keep-out halo
read_db build/wbuf/placed.odb

set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[string match {BUF*} [[$inst getMaster] getName]]} break
}
# 31 um from the north and east edges, so inside the 2 um halo only
set x [expr {[$die xMax] - [ord::microns_to_dbu 31]}]
set y [expr {[$die yMax] - [ord::microns_to_dbu 31]}]
puts "Moving [$inst getName] to [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
$inst setLocation $x $y

file mkdir build/check_targets
write_db build/check_targets/keepout_cell.odb
