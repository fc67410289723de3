# Floorplan and scan targets of one level, held against its placed database
# LEVEL=wbuf_slice DB=build/wbuf_slice/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
source flow/common/scan.tcl

set level $::env(LEVEL)
set db_path $::env(DB)
set faults {}

proc fail {message} {
  lappend ::faults $message
  puts "FAIL: $message"
}

proc pass {message} {
  puts "ok: $message"
}

proc micron {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# Targets of the plan
# Utilization is held to its target within 4 points. Pin rules are tried in
# order, and the first whose pattern matches a port binds it.
switch $level {
  wbuf_slice {
    set target_utilization 54
    set max_layer M5
    set max_supply_layer M5
    set target_chains {core_clk 4}
    set pin_rules {
      {wgt_* south M5} {req_* south M5}
      {fill_* west M4} {free_* west M4} {error west M4}
      {core_clk west M4} {core_rst_n west M4} {scan_* west M4}
    }
    set keepout 0
  }
  wbuf {
    set target_utilization 52
    set max_layer M7
    set max_supply_layer M9
    set target_chains {reg_clk 1 core_clk 2}
    set pin_rules {
      {fill_* west *} {req* south *} {wgt* south *}
      {reg_* north *} {core_clk north *} {* {north west} *}
    }
    # 30 x 30 um at the north-east corner with its 2 um halo
    set keepout 32.0
  }
  default {
    error "check_floorplan: unknown level '$level'"
  }
}

# Settings of the flow
source flow/$level/settings.tcl
if {abs(100 * $core_utilization - $target_utilization) > 0.01} {
  fail "settings: core_utilization is $core_utilization, the plan's target is $target_utilization%"
}
read_db $db_path
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
if {[[$tech findLayer $max_routing_layer] getRoutingLevel] > $top_level} {
  fail "settings: max_routing_layer is $max_routing_layer, above $max_layer"
} else {
  pass "settings: routing up to $max_routing_layer"
}
set chain_counts {}
dict for {clock numbers} $scan_chains {
  dict set chain_counts $clock [llength $numbers]
}
if {[lsort -stride 2 $chain_counts] ne [lsort -stride 2 $target_chains]} {
  fail "settings: scan_chains give $chain_counts, the plan has $target_chains"
}

# Utilization
# Cell and macro area of the synthesized netlist, over the core of a slice or
# over the west column of the top. Hardened slices do not count at the top.
set synth [odb::dbDatabase_create]
odb::read_db $synth $synth_db
set synth_block [[$synth getChip] getBlock]
set synth_dbu [$synth_block getDbUnitsPerMicron]
set area 0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] eq "wbuf_slice"} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $synth_dbu / $synth_dbu}]
}
if {$level eq "wbuf"} {
  set region 0.0
  foreach rect $utilization_region {
    lassign $rect x0 y0 x1 y1
    set region [expr {$region + ($x1 - $x0) * ($y1 - $y0)}]
  }
} else {
  set core [$block getCoreArea]
  set region [expr {[micron [$core dx]] * [micron [$core dy]]}]
}
set utilization [expr {100 * $area / $region}]
set message [format "utilization %.1f%% (%.0f um2 over %.0f um2), target %d%%" $utilization $area $region $target_utilization]
if {abs($utilization - $target_utilization) > 4} {
  fail $message
} else {
  pass $message
}

# Keep-out
if {$keepout > 0} {
  set die [$block getDieArea]
  set x0 [expr {[$die xMax] - round($keepout * [$block getDbUnitsPerMicron])}]
  set y0 [expr {[$die yMax] - round($keepout * [$block getDbUnitsPerMicron])}]
  set x1 [$die xMax]
  set y1 [$die yMax]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      lappend intruders "cell [$inst getName]"
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
      if {[overlaps [$bterm getBBox] $x0 $y0 $x1 $y1]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [overlaps [$wire getBBox] $x0 $y0 $x1 $y1]} {
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set shape [odb::dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
          if {[overlaps [odb::dbWirePathShape_shape_get $shape] $x0 $y0 $x1 $y1]} {
            lappend intruders "wire of [$net getName]"
            break
          }
        }
      }
    }
  }
  if {[llength $intruders]} {
    fail "keep-out: [llength $intruders] objects inside the north-east $keepout um, first [lindex $intruders 0]"
  } else {
    pass "keep-out: nothing inside the north-east $keepout um"
  }
}

# Pin sides and layers
set die [$block getDieArea]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set rule ""
  foreach candidate $pin_rules {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  lassign $rule pattern sides layer
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set side ""
      if {[$box xMin] == [$die xMin]} { set side west }
      if {[$box xMax] == [$die xMax]} { set side east }
      if {[$box yMin] == [$die yMin]} { set side south }
      if {[$box yMax] == [$die yMax]} { set side north }
      set pin_layer [[$box getTechLayer] getName]
      if {$side ni $sides} {
        lappend misplaced "$name on the [expr {$side eq {} ? {inside} : $side}] edge, not [join $sides { or }]"
      } elseif {![string match $layer $pin_layer]} {
        lappend misplaced "$name on $pin_layer, not $layer"
      } elseif {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend misplaced "$name on $pin_layer, above $max_layer"
      }
    }
  }
}
if {[llength $misplaced]} {
  fail "pins: [llength $misplaced] misplaced, first [lindex $misplaced 0]"
} else {
  pass "pins: every port on its edge and layer"
}

# Macro orientation
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
set wrong {}
if {$level eq "wbuf_slice"} {
  # Data macros: one row at the north edge, in pairs facing their channel
  set core [$block getCoreArea]
  set row {}
  foreach inst [dict get $macros fakeram_256x64] {
    lappend row [list [[$inst getBBox] xMin] $inst]
  }
  set row [lsort -integer -index 0 $row]
  if {[llength $row] != 8} {
    lappend wrong "[llength $row] data macros, not 8"
  }
  set data_bottom [$core yMax]
  for {set index 0} {$index < [llength $row]} {incr index} {
    set inst [lindex $row $index 1]
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} {
      lappend wrong "[$inst getName] is [$inst getOrient], not $expected"
    }
    if {[$core yMax] - [[$inst getBBox] yMax] > 100} {
      lappend wrong "[$inst getName] is not at the north edge"
    }
    set data_bottom [expr {min($data_bottom, [[$inst getBBox] yMin])}]
    if {$index % 2} {
      set west [[lindex $row [expr {$index - 1}] 1] getBBox]
      if {[[$inst getBBox] xMin] <= [$west xMax]} {
        lappend wrong "[$inst getName] leaves no pin channel to its pair"
      }
    }
  }

  # Tables: below the data macros, east of the fill strip, facing west
  foreach master {fakeram7_64x256 fakeram7_64x28} {
    foreach inst [dict get $macros $master] {
      set box [$inst getBBox]
      if {[$inst getOrient] ne "R0"} {
        lappend wrong "[$inst getName] is [$inst getOrient], not R0"
      }
      if {[$box yMax] > $data_bottom} {
        lappend wrong "[$inst getName] is not below the data macros"
      }
      if {[micron [expr {[$box xMin] - [$core xMin]}]] < 20} {
        lappend wrong "[$inst getName] lies in the west fill strip"
      }
    }
  }
} else {
  # Staging buffers flipped to face east, directory and slices upright
  foreach inst [dict get $macros fakeram7_64x256] {
    if {[$inst getOrient] ne "MY"} {
      lappend wrong "[$inst getName] is [$inst getOrient], not MY"
    }
  }
  foreach inst [dict get $macros fakeram7_256x32] {
    if {[$inst getOrient] ni {R0 MY}} {
      lappend wrong "[$inst getName] is [$inst getOrient], not R0 or MY"
    }
  }
  set slice_orients {}
  foreach inst [dict get $macros wbuf_slice] {
    lappend slice_orients [$inst getOrient]
  }
  if {[llength [lsort -unique $slice_orients]] != 1 || [llength $slice_orients] != 4} {
    lappend wrong "the slices are placed as $slice_orients, not four alike"
  }
}
if {[llength $wrong]} {
  fail "macros: [join $wrong {; }]"
} else {
  pass "macros: orientation and position as planned"
}

# Scan chains
# Each chain is followed from its scan_in port through SI and QN, and through
# buffers and inverters that repair may have put on the way.
proc next_loads {net} {
  set loads {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set term [[$iterm getMTerm] getName]
      if {$term eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port $bterm]
      }
    }
  }
  return $loads
}

set on_chain {}
set found_chains {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  set clocks {}
  set length 0
  set end ""
  while {1} {
    set loads [next_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] > 1} {
      fail "scan: [$bterm getName] forks after $length flops"
      break
    }
    if {[llength $flops] == 0} {
      set end [lindex $ports 0 1]
      break
    }
    set flop [lindex $flops 0 1]
    if {[dict exists $on_chain $flop]} {
      fail "scan: [$bterm getName] loops at [$flop getName]"
      break
    }
    dict set on_chain $flop [$bterm getName]
    dict set clocks [clock_source $flop] 1
    incr length
    set output [$flop findITerm QN]
    if {$output eq "NULL"} {
      set output [$flop findITerm Q]
    }
    set net [$output getNet]
    if {$net eq "NULL"} break
  }
  if {$length == 0} continue
  if {$end eq "" || ![string match {scan_out*} [$end getName]]} {
    fail "scan: the chain from [$bterm getName] ends without a scan_out port"
  }
  if {[dict size $clocks] != 1} {
    fail "scan: the chain from [$bterm getName] mixes clocks [dict keys $clocks]"
  }
  dict lappend found_chains [lindex [dict keys $clocks] 0] [$bterm getName]
  puts "scan: [$bterm getName] to [expr {$end eq {} ? {nothing} : [$end getName]}], $length flops on [dict keys $clocks]"
}
set found_counts {}
dict for {clock names} $found_chains {
  dict set found_counts $clock [llength $names]
}
if {[lsort -stride 2 $found_counts] ne [lsort -stride 2 $target_chains]} {
  fail "scan: chains per clock are {$found_counts}, the plan has {$target_chains}"
} else {
  pass "scan: chains per clock {$found_counts}"
}

set missing {}
set synchronizers_on_chain {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
  set first_stage [string match {*first_stage*} [$inst getName]]
  if {$first_stage && [dict exists $on_chain $inst]} {
    lappend synchronizers_on_chain [$inst getName]
  } elseif {!$first_stage && ![dict exists $on_chain $inst]} {
    lappend missing [$inst getName]
  }
}
if {[llength $missing]} {
  fail "scan: [llength $missing] flops on no chain, first [lindex $missing 0]"
} elseif {[llength $synchronizers_on_chain]} {
  fail "scan: synchronizer first stages on a chain, first [lindex $synchronizers_on_chain 0]"
} else {
  pass "scan: every flop but the synchronizer first stages on a chain ([dict size $on_chain])"
}

# Routing and supply layers
set high {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? [[$tech findLayer $max_supply_layer] getRoutingLevel] : $top_level}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend high "[$net getName] on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set layer [odb::dbWirePath_layer_get $path]
      if {[$layer getRoutingLevel] > $limit} {
        lappend high "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
if {[llength $high]} {
  fail "layers: [llength $high] nets above their layers, first [lindex $high 0]"
} else {
  pass "layers: signals up to $max_layer, supplies up to $max_supply_layer"
}

if {[llength $faults]} {
  puts "check_floorplan $level: failed, [llength $faults] of the checks"
  exit 1
}
puts "check_floorplan $level: clean"
