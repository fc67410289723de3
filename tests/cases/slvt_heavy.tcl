# Scratch copy of the placed slice with every RVT cell swapped to its SLVT twin
read_db build/wbuf_slice/3_place.odb

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match {*_ASAP7_75t_R} $name]} continue
  set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "Swapped $swapped cells from RVT to SLVT"

file mkdir build/check_targets
write_db build/check_targets/slvt_heavy.odb
