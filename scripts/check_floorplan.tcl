# Floorplan and scan targets of one level, on its placed, clock tree or routed database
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
# Pin rules are tried in order, and the first whose pattern matches a port
# binds it.
set max_slvt_share 35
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
    set max_channel 12.0
  }
  default {
    error "check_floorplan: unknown level '$level'"
  }
}

# Settings of the flow
source flow/$level/settings.tcl
if {abs(100 * $core_utilization - $target_utilization) > 0.01} {
  fail "settings: core_utilization is $core_utilization, the plan's target is $target_utilization%"
} else {
  pass "settings: core_utilization $core_utilization"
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

# Standard cells
# Taps, fill and decap (LEF classes CORE WELLTAP and CORE SPACER) do not
# count. At the top the hardened slices are blocks, and their cells are held
# at their own level.
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match {CORE*} $type] || $type in {CORE_WELLTAP CORE_SPACER}} continue
  incr cell_count
  if {[string match {*_SL} [[$inst getMaster] getName]]} {
    incr slvt_count
  }
}
if {$cell_count == 0} {
  fail "cells: no standard cells in $db_path"
} else {
  set share [expr {100.0 * $slvt_count / $cell_count}]
  set message [format "cells: SLVT %.1f%% (%d of %d), at most %d%%" $share $slvt_count $cell_count $max_slvt_share]
  if {$share > $max_slvt_share} {
    fail $message
  } else {
    pass $message
  }
}

# Routed wires
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
puts "database: [expr {$routed ? {routed} : {no signal wires yet}}]"

# Keep-out
# No cell, pin or signal wire may lie inside the keep-out with its halo, on
# any layer. Supply nets are left out, because the M8/M9 mesh crosses it.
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
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps $box $x0 $y0 $x1 $y1]} {
          lappend intruders "special wire of [$net getName]"
          break
        }
      }
    }

    # dbWire has no usable bounding box in Tcl, so every shape is visited.
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set found ""
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {$found eq "" && [$paths getNextPath $path]} {
      while {$found eq "" && [$paths getNextShape $shape]} {
        set item [odb::dbWirePathShape_shape_get $shape]
        if {![overlaps $item $x0 $y0 $x1 $y1]} continue
        if {[$item isVia]} {
          set via [$item getTechVia]
          if {$via eq "NULL"} {
            set via [$item getVia]
          }
          set found "via [$via getName] of [$net getName]"
        } else {
          set found "[[$item getTechLayer] getName] wire of [$net getName]"
        }
      }
    }
    if {$found ne ""} {
      lappend intruders $found
    }
  }
  set message "the north-east $keepout um"
  if {!$routed} {
    append message " (cells and pins, no routed wires to check)"
  }
  if {[llength $intruders]} {
    fail "keep-out: [llength $intruders] objects inside $message, first [lindex $intruders 0]"
  } else {
    pass "keep-out: nothing inside $message"
  }
}

# Slices and channels
# Each side of a slice is measured to the nearest slice or die edge that
# faces it. A pair of slices is counted once, from the east or north side.
# The west sides face the west column, whose width they give, and a side
# whose gap to the die holds the keep-out faces the notch below it. Neither
# is a plain channel.
proc facing_gap {side a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set beside [expr {$ay0 < $by1 && $ay1 > $by0}]
  set above [expr {$ax0 < $bx1 && $ax1 > $bx0}]
  switch $side {
    east { if {$beside && $bx0 >= $ax1} { return [expr {$bx0 - $ax1}] } }
    west { if {$beside && $bx1 <= $ax0} { return [expr {$ax0 - $bx1}] } }
    north { if {$above && $by0 >= $ay1} { return [expr {$by0 - $ay1}] } }
    south { if {$above && $by1 <= $ay0} { return [expr {$ay0 - $by1}] } }
  }
  return ""
}

if {$level eq "wbuf"} {
  set die [$block getDieArea]
  lassign [list [micron [$die xMin]] [micron [$die yMin]] [micron [$die xMax]] [micron [$die yMax]]] die_x0 die_y0 die_x1 die_y1
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wbuf_slice"} continue
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
  }
  if {[dict size $boxes] != 4} {
    fail "channels: [dict size $boxes] slices, not 4"
  }
  set edges [dict create \
    "the west die edge" [list $die_x0 $die_y0 $die_x0 $die_y1] \
    "the east die edge" [list $die_x1 $die_y0 $die_x1 $die_y1] \
    "the south die edge" [list $die_x0 $die_y0 $die_x1 $die_y0] \
    "the north die edge" [list $die_x0 $die_y1 $die_x1 $die_y1]]
  lassign [list [micron $x0] [micron $y0] [micron $x1] [micron $y1]] kx0 ky0 kx1 ky1

  set column_area 0.0
  set widest {}
  set too_wide {}
  dict for {name box} $boxes {
    lassign $box bx0 by0 bx1 by1
    foreach side {east north west south} {
      set nearest ""
      set gap ""
      dict for {other other_box} [dict merge $boxes $edges] {
        if {$other eq $name} continue
        set distance [facing_gap $side $box $other_box]
        if {$distance ne "" && ($gap eq "" || $distance < $gap)} {
          set nearest $other
          set gap $distance
        }
      }
      if {$nearest eq ""} {
        fail "channels: nothing faces the $side side of $name"
        continue
      }
      set to_edge [string match {the * die edge} $nearest]
      if {!$to_edge && $side in {west south}} continue
      switch $side {
        east { set strip [list $bx1 $by0 [expr {$bx1 + $gap}] $by1] }
        west { set strip [list [expr {$bx0 - $gap}] $by0 $bx0 $by1] }
        north { set strip [list $bx0 $by1 $bx1 [expr {$by1 + $gap}]] }
        south { set strip [list $bx0 [expr {$by0 - $gap}] $bx1 $by0] }
      }
      lassign $strip sx0 sy0 sx1 sy1
      if {$to_edge && $side eq "west"} {
        set column_area [expr {$column_area + $gap * ($by1 - $by0)}]
        puts [format "channel: %s west faces the west column, %.2f um wide" $name $gap]
      } elseif {$to_edge && $sx0 < $kx1 && $sx1 > $kx0 && $sy0 < $ky1 && $sy1 > $ky0} {
        puts [format "channel: %s %s faces the keep-out and its notch, %.2f um wide" $name $side $gap]
      } else {
        set channel [format "%s %s to %s, %.2f um" $name $side $nearest $gap]
        puts "channel: $channel"
        if {$widest eq "" || $gap > [lindex $widest 0]} {
          set widest [list $gap $channel]
        }
        if {$gap > $max_channel + 1e-6} {
          lappend too_wide $channel
        }
      }
    }
  }
  if {[llength $too_wide]} {
    fail "channels: [llength $too_wide] wider than $max_channel um, first [lindex $too_wide 0]"
  } elseif {$widest ne ""} {
    pass "channels: at most $max_channel um, the widest is [lindex $widest 1]"
  }
}

# Utilization
# Cell and macro area of the synthesized netlist, over the core of a slice or
# over the west column of the top. Hardened slices do not count at the top,
# nor do the register stages, which stand in the channels and the south strip.
# The outline is rounded to whole rows and sites, so the starting
# utilization must come within one point of the target.
if {$level eq "wbuf"} {
  set region $column_area
  set region_name "the west column"
} else {
  set core [$block getCoreArea]
  set region [expr {[micron [$core dx]] * [micron [$core dy]]}]
  set region_name "the core"
}
if {![file exists $synth_db]} {
  fail "utilization: no synthesized database at $synth_db"
} elseif {$region <= 0} {
  fail "utilization: $region_name has no area"
} else {
  set synth [odb::dbDatabase_create]
  odb::read_db $synth $synth_db
  set synth_block [[$synth getChip] getBlock]
  set synth_dbu [$synth_block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$synth_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq "wbuf_slice"} continue
    if {$level eq "wbuf" && [regexp {^g_(fill|request)\[} [string map {\\ ""} [$inst getName]]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $synth_dbu / $synth_dbu}]
  }
  set utilization [expr {100 * $area / $region}]
  set message [format "utilization: %.1f%% of %s (%.0f um2 over %.0f um2), target %d%%" \
    $utilization $region_name $area $region $target_utilization]
  if {abs($utilization - $target_utilization) > 1.0} {
    fail $message
  } else {
    pass $message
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

  # Tables: below the data macros, at the east edge, facing west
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
# Once the signal nets are routed, signoff's routing check holds every wire
# to top_layer and top_supply_layer of the level's limits, so this check
# covers the unrouted stages only. The settings and pins above hold on every
# database.
if {$routed} {
  puts "note: layers: the routed wires are judged by signoff's routing check, not here"
} else {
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
  }
  if {[llength $high]} {
    fail "layers: [llength $high] nets above their layers, first [lindex $high 0]"
  } else {
    pass "layers: special wires up to $max_layer for signals and $max_supply_layer for supplies"
  }
}

if {[llength $faults]} {
  puts "check_floorplan $level: failed, [llength $faults] of the checks"
  exit 1
}
puts "check_floorplan $level: clean"
