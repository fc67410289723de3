# Scratch copy of the placed top with the south-west slice moved 3 um west
read_db build/wbuf/placed.odb

set inst [[ord::get_db_block] findInst u_slice0]
lassign [$inst getLocation] x y
set step [ord::microns_to_dbu 3.024]
puts "Moving [$inst getName] from x [ord::dbu_to_microns $x] to [ord::dbu_to_microns [expr {$x - $step}]] um"
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - $step}] $y

file mkdir build/check_targets
write_db build/check_targets/wide_channel.odb
