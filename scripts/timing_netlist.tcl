# Netlist of one routed level for timing, without its physical-only cells
# DB=build/wbuf/6_final.odb NETLIST=build/flat_timing/wbuf.v openroad -no_init -exit scripts/timing_netlist.tcl
source flow/common/libraries.tcl

read_db $::env(DB)
set block [ord::get_db_block]

# Liberty of the cells and SRAMs in use
set used {}
foreach inst [$block getInsts] {
  dict incr used [$inst getMaster]
}
set macros {}
foreach master [dict keys $used] {
  if {[$master isBlock] && [file exists $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/[$master getName].lib]} {
    lappend macros [$master getName]
  }
}
suppress_message STA 1212
read_asap7_liberty slow $macros

# Masters without a Liberty view
# Those without a signal pin (taps, fillers, decaps) go. A block with signal
# pins stays, because flat timing links it from its own netlist.
set physical {}
set kept {}
set removed 0
foreach master [dict keys $used] {
  if {[sta::find_liberty_cell [$master getName]] ne "NULL"} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals} {
    lappend kept [$master getName]
  } else {
    lappend physical [$master getName]
    incr removed [dict get $used $master]
  }
}
set physical [lsort $physical]
puts "timing_netlist: [$block getName], $removed instances of [llength $physical] masters without a Liberty view removed: [join $physical {, }]"
puts "timing_netlist: kept without a Liberty view: [expr {[llength $kept] ? [join [lsort $kept] {, }] : {none}}]"

file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells $physical $::env(NETLIST)
