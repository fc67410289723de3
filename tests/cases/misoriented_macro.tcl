# Scratch copy of the placed slice with one data macro turned to face west
source flow/common/floorplan.tcl
read_db build/wbuf_slice/3_place.odb

set inst [lindex [instances_of fakeram_256x64] 0]
puts "Turning [$inst getName] from [$inst getOrient] to R0"
$inst setPlacementStatus PLACED
$inst setOrient R0

file mkdir build/wbuf_slice/cases
write_db build/wbuf_slice/cases/misoriented_macro.odb
