# Top clock trees
source $::env(TOP_DIR)/flow/wbuf/settings.tcl
source $::env(TOP_DIR)/flow/common/libraries.tcl
source $::env(TOP_DIR)/flow/common/checks.tcl
source $::env(TOP_DIR)/flow/common/clock.tcl
source $::env(TOP_DIR)/flow/common/block_clock.tcl
source $::env(TOP_DIR)/flow/common/reports.tcl
source $::env(TOP_DIR)/flow/common/scan.tcl

read_asap7_corners $macro_masters
read_liberty -corner slow $::env(SLICE_SLOW_LIB)
read_liberty -corner fast [file dirname $::env(SLICE_SLOW_LIB)]/wbuf_slice_fast.lib
read_db $::env(TOP_BUILD)/placed.odb
read_sdc_checked $::env(TOP_DIR)/flow/wbuf/wbuf.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells {*_ASAP7_75t_R *_ASAP7_75t_SL}]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# Trees
# The slices come off the clock net for the tree, and are fed afterwards.
set_wire_rc -clock -layer M5
set slice_clocks [detach_macro_clocks wbuf_slice core_clk]

# Register stages
# Each stage's clock pins move to a root buffer of their own beside the
# clock pin of the slice that the stage serves. The root is fed from that
# slice's feed after the top's tree is built. In T10 the stages hung on
# the top's tree, which then reached 1,160 more flops in the channels and
# the south strip, and the top's own flops took one more delay buffer.
# The roots are not named clkbuf, so that the far sinks of the top's tree
# are never moved onto a stage root, nor a stage's flops onto the top's tree.
set block [ord::get_db_block]
set stage_roots {}
set stage_pins {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set name [string map {\\ ""} [[$iterm getInst] getName]]
  if {![regexp {^g_(fill|request)\[([0-3])\]\.} $name -> kind slice]} continue
  set root [$block findInst stage_clock_${kind}_$slice]
  if {$root eq "NULL"} {
    set pin [[$block findInst u_slice$slice] findITerm core_clk]
    lassign [outside_blocks {*}[pin_center $pin]] x y
    set root [make_buffer stage_clock_${kind}_$slice BUFx12_ASAP7_75t_L $x $y]
    lappend stage_roots $root $slice
  }
  $iterm disconnect
  $iterm connect [[$root findITerm Y] getNet]

  # The flops behind a stage's clock gates are timed for its delay
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[$gated getMTerm] getName] eq "CLK"} {
        dict lappend stage_pins [$root getName] $gated {}
      }
    }
  } else {
    dict lappend stage_pins [$root getName] $iterm {}
  }
}

# Top flops beside a register stage
# In T16 the tree builder hung two flops in the channel at u_slice1, the
# reset copy g_reset_copy[1] and u_ingress.slice_fill_valid[1], from a
# level buffer in the west column through its long-wire repair, 176 um of
# wire: 135 and 162 ps of clock slew, and once the ECO had buffered their
# clock pins, hold -87.7 ps at FF. A flop of the top's own tree that stands
# outside the west column, within 25 um of a register stage's flop, joins
# that stage's tree, which is timed to the top's mean as the stage is.
if {![info exists utilization_region]} {
  error "Clock: the west column of $::env(TOP_BUILD)/west_column.tcl is not loaded"
}
proc in_boxes {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set stage_flops {}
dict for {name pins} $stage_pins {
  foreach {iterm unused} $pins {
    lassign [[$iterm getInst] getLocation] x y
    lappend stage_flops [list $name $x $y]
  }
}
set join_limit [ord::microns_to_dbu 25.0]
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {[in_boxes $utilization_region [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]} continue
  set best ""
  set best_distance $join_limit
  foreach flop $stage_flops {
    lassign $flop name flop_x flop_y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} continue
  $iterm disconnect
  $iterm connect [[[$block findInst $best] findITerm Y] getNet]
  dict lappend stage_pins $best $iterm {}
  puts [format "Clock: %s, outside the west column, joins %s, %.1f um from its nearest flop" \
    [$inst getName] $best [ord::dbu_to_microns $best_distance]]
}

dict for {name pins} $stage_pins {
  puts "Clock: [expr {[llength $pins] / 2}] flops of a register stage moved to $name"
}

repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -balance_levels -repair_clock_nets
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
trim_delay_chain core_clk
# A flop tens of um from its leaf broke the clock slew limit at T6
# (u_ingress.slice_fill_valid[3], 81.6 ps at typical, behind two wire buffers)
reattach_far_sinks 35.0

# The slice feeds follow the channels between the slices: down the channel
# between the northern slices, where the port stands, along the channel
# between the rows of slices, and up or down beside the slice's west
# edge, where its clock pin is. In T21 the feeds ran west first, and the
# repeaters that fell on a slice were moved to its far edge: the hops of
# u_slice0's and u_slice2's feeds ran 196 um along the north edge above
# the north-west slice and read 373 and 363 ps of slew at the routed
# extraction. Every feed gets the same number of repeaters, spread evenly
# along its own path.
proc channel_path {x0 y0 x1 y1 channel_x channel_y} {
  if {abs($x1 - $channel_x) < 15.0} {
    return [list [list $x0 $y0] [list $channel_x $y0] [list $channel_x $y1] [list $x1 $y1]]
  }
  return [list [list $x0 $y0] [list $channel_x $y0] [list $channel_x $channel_y] \
    [list [expr {$x1 - 2.0}] $channel_y] [list [expr {$x1 - 2.0}] $y1] [list $x1 $y1]]
}
proc path_length {points} {
  set length 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i-1] ax ay
    lassign [lindex $points $i] bx by
    set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
  }
  return $length
}
proc path_point {points along} {
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i-1] ax ay
    lassign [lindex $points $i] bx by
    set step [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$along <= $step || $i == [llength $points] - 1} {
      set f [expr {$step > 0 ? min(1.0, $along / $step) : 0.0}]
      return [list [expr {$ax + ($bx - $ax) * $f}] [expr {$ay + ($by - $ay) * $f}]]
    }
    set along [expr {$along - $step}]
  }
}
proc feed_along_channels {detached step root} {
  set block [ord::get_db_block]
  set north {}
  set south {}
  set mid [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] / 2.0}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wbuf_slice"} continue
    set box [$inst getBBox]
    set b [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    if {[lindex $b 1] > $mid} { lappend north $b } else { lappend south $b }
  }
  if {[llength $north] != 2 || [llength $south] != 2} {
    error "Clock: the feeds along the channels expect two rows of two slices"
  }
  set north [lsort -real -index 0 $north]
  set channel_x [expr {([lindex $north 0 2] + [lindex $north 1 0]) / 2.0}]
  set channel_y [expr {([tcl::mathfunc::max [lindex $south 0 3] [lindex $south 1 3]] + \
    [tcl::mathfunc::min [lindex $north 0 1] [lindex $north 1 1]]) / 2.0}]
  set box [$root getBBox]
  set root_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set root_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set paths {}
  set longest 0.0
  foreach {iterm old} $detached {
    lassign [pin_center $iterm] x y
    set points [channel_path $root_x $root_y $x $y $channel_x $channel_y]
    lappend paths $iterm $points
    set longest [expr {max($longest, [path_length $points])}]
  }
  set count [expr {max(1, int(ceil($longest / $step)))}]
  set index 0
  foreach {iterm points} $paths {
    set length [path_length $points]
    set net [[$root findITerm Y] getNet]
    for {set stage 1} {$stage <= $count} {incr stage} {
      lassign [outside_blocks {*}[path_point $points [expr {$length * $stage / $count}]]] bx by
      set buffer [make_buffer [$root getName]_${index}_${stage} BUFx12_ASAP7_75t_L $bx $by]
      [$buffer findITerm A] connect $net
      set net [[$buffer findITerm Y] getNet]
    }
    $iterm connect $net
    puts [format "Clock: %s/%s fed through %d repeaters along %.0f um of channels" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $count $length]
    incr index
  }
}

# Long hops on the clock network
# The placement estimate times the clock on M5, where a long hop looks
# cheap, but routed hops ran on lower layers: at T21's second ECO round the
# trunk hop from wire8080 to wire8079 (189 um, a wire buffer of the tree
# builder's own repair) read 336 ps of slew, 5,843 ohm and 34 fF. On T21e's
# tree the same trunk hop was 188 um, and ungated stage leaves reached one
# far flop each 149 to 212 um away (g_fill[1]'s in_ready, g_request[1]'s
# reset copy). Every load of a clock net more than limit um from its driver
# gets repeaters along an L, one every step um at most, moved out of any
# hardened block or SRAM.
proc clock_network_nets {clock} {
  set queue [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  set seen {}
  set nets {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|INV|HB|ICG)} $master]} continue
      set output [[$iterm getInst] findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $nets
}
# The tree builder's long-wire repair can leave a buffer over a slice or an
# SRAM, which legalisation then moves to a row far off: T22's first tree
# measured no hop over 120 um, but after legalisation wire8080 stood by the
# port, 190 um from wire8079. Such buffers move out over the nearest edge
# before the hops are measured.
proc clock_buffers_out_of_blocks {clock} {
  set moved 0
  foreach net [clock_network_nets $clock] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      lassign [pin_center $iterm] x y
      if {[inside_block $x $y] eq ""} continue
      lassign [outside_blocks $x $y] new_x new_y
      $inst setLocation [ord::microns_to_dbu $new_x] [ord::microns_to_dbu $new_y]
      puts [format "Clock: %s moved from (%.1f, %.1f) out of a block to (%.1f, %.1f) um" [$inst getName] $x $y $new_x $new_y]
      incr moved
    }
  }
  puts "Clock: $moved clock buffers moved out of the blocks"
}
# Of the two Ls from a driver to a load, the one with less of its length
# over the slices and SRAMs, x first on a tie. In T22's first tree the L
# from wire8080, in the channel between the northern slices, ran x first
# over u_slice2, and its repeaters, moved out over the slice's edges, left
# a hop of 188 um; y first it runs down that channel and along the one
# between the rows.
proc length_over_blocks {points} {
  set over 0.0
  set total [path_length $points]
  for {set along 1.0} {$along < $total} {set along [expr {$along + 2.0}]} {
    if {[inside_block {*}[path_point $points $along]] ne ""} {
      set over [expr {$over + 2.0}]
    }
  }
  return $over
}
proc hop_path {x0 y0 x1 y1} {
  set x_first [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
  set y_first [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]
  if {[length_over_blocks $y_first] < [length_over_blocks $x_first]} {
    return $y_first
  }
  return $x_first
}
proc split_long_clock_hops {prefix clock limit step} {
  set block [ord::get_db_block]
  set count 0
  foreach net [clock_network_nets $clock] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [pin_center $driver] x0 y0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [pin_center $iterm] x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$length <= $limit} continue
      set points [hop_path $x0 $y0 $x1 $y1]
      set repeaters [expr {int(ceil($length / $step)) - 1}]
      set feed $net
      for {set stage 1} {$stage <= $repeaters} {incr stage} {
        lassign [outside_blocks {*}[path_point $points [expr {$length * $stage / ($repeaters + 1)}]]] bx by
        set buffer [make_buffer ${prefix}_${count}_$stage BUFx12_ASAP7_75t_L $bx $by]
        [$buffer findITerm A] connect $feed
        set feed [[$buffer findITerm Y] getNet]
      }
      $iterm disconnect
      $iterm connect $feed
      puts [format "Clock: %s/%s, %.0f um from %s, fed through %d repeaters" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $length [[$driver getInst] getName] $repeaters]
      incr count
    }
  }
  puts "Clock: $count loads farther than $limit um from their clock driver got repeaters"
}

# The feeds start from one buffer at the port, which takes the four first
# segments off the port's own driver. A repeater costs more than 90 um of
# wire: with one every 60 um the longest feed took 356 ps, with one every
# 90 um 308 ps (run T5).
set port_box [[lindex [[[ord::get_db_block] findBTerm core_clk] getBPins] 0] getBBox]
set feed_root [make_buffer clkbuf_block_root BUFx12_ASAP7_75t_L \
  [ord::dbu_to_microns [$port_box xMin]] [expr {[ord::dbu_to_microns [$port_box yMin]] - 2.0}]]
[$feed_root findITerm A] connect [[[ord::get_db_block] findBTerm core_clk] getNet]
clock_buffers_out_of_blocks core_clk
split_long_clock_hops clkhop_tree core_clk 120.0 90.0
feed_along_channels $slice_clocks 90.0 $feed_root
balance_block_feeds $slice_clocks core_clk
delay_to_blocks $slice_clocks core_clk [block_insertion $::env(SLICE_SLOW_LIB)]

# Stage trees
# Each stage root takes its slice's feed at the slice pin. The tree
# builder stops with CTS-0065 when it runs a second time in one session
# (T12), so the stage trees are built here. Every clock gate drives a
# BUFx12, and that drives one BUFx8 for each 20 flops in order of y, at
# their mean. The ungated flops get a BUFx12 and a BUFx8 too, which puts
# them about as late as the gated ones. Delay buffers at the root then
# bring the stage's latest flop to the top's mean.
proc stage_leaves {name net flops} {
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}
  }}} $flops]
  set index 0
  for {set first 0} {$first < [llength $flops]} {incr first 20} {
    set group [lrange $flops $first [expr {$first + 19}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set leaf [make_buffer ${name}_leaf_$index BUFx8_ASAP7_75t_L \
      [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
    [$leaf findITerm A] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect [[$leaf findITerm Y] getNet]
    }
    incr index
  }
}

estimate_parasitics -placement
set stage_target [mean_clock_arrival core_clk slow]
foreach {root slice} $stage_roots {
  set name [$root getName]
  set ungated {}
  set gates {}
  set gate_pins {}
  set loads [lsearch -all -inline -not -exact [[[$root findITerm Y] getNet] getITerms] [$root findITerm Y]]
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
      lappend gate_pins $iterm
    } else {
      lappend ungated $iterm
    }
  }

  # The clock gates take a hub at their mean, and the ungated flops a hub
  # of their own at theirs, each fed from the root through repeaters like
  # a slice feed, both through the same number. A request stage can stand
  # 200 um from its slice's clock pin. The stage's control flops stand by
  # the ingress, away from its data flops, and top flops near them join
  # the stage (above): in T20 one hub at the mean of all of u_slice3's fill
  # stage loads stood 160 um from the stage's gates, the first ECO round
  # chained seven slew buffers on that wire, and the stage's data flops
  # were clocked 289 ps after the top's mean. The earlier hub then gets
  # delay buffers in front of it until both hubs' inputs meet within 10 ps. Behind the ungated hub a
  # BUFx12 and a BUFx8 follow, as behind each gate, which puts the ungated
  # flops about as late as the gated ones.
  set feeds {}
  foreach {kind pins} [list hub $gate_pins ungated_hub $ungated] {
    if {![llength $pins]} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set hub_x [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]]
    set hub_y [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]
    set hub [make_buffer ${name}_$kind BUFx12_ASAP7_75t_L $hub_x $hub_y]
    foreach iterm $pins {
      $iterm disconnect
    }
    if {$kind eq "hub"} {
      foreach iterm $pins {
        $iterm connect [[$hub findITerm Y] getNet]
      }
    } else {
      set trunk [make_buffer ${name}_ungated BUFx12_ASAP7_75t_L $hub_x $hub_y]
      [$trunk findITerm A] connect [[$hub findITerm Y] getNet]
      stage_leaves ${name}_ungated [[$trunk findITerm Y] getNet] $pins
    }
    lappend feeds [$hub findITerm A] {}
    puts [format "Clock: %s at (%.1f, %.1f) um takes %d pins" [$hub getName] $hub_x $hub_y [llength $pins]]
  }
  set gate_index 0
  foreach gate $gates {
    lassign [$gate getLocation] x y
    set trunk [make_buffer ${name}_gate_$gate_index BUFx12_ASAP7_75t_L [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set gated_net [[$gate findITerm GCLK] getNet]
    set flops [lsearch -all -inline -not -exact [$gated_net getITerms] [$gate findITerm GCLK]]
    [$trunk findITerm A] connect $gated_net
    stage_leaves ${name}_gate_$gate_index [[$trunk findITerm Y] getNet] $flops
    incr gate_index
  }

  [$root findITerm A] connect [[[$block findInst u_slice$slice] findITerm core_clk] getNet]
  feed_block_clocks $feeds core_clk 90.0 $root
  if {[llength $feeds] == 4} {
    estimate_parasitics -placement
    set arrivals {}
    foreach {iterm unused} $feeds {
      lappend arrivals [list [clock_arrival_at "[[$iterm getInst] getName]/A" core_clk] $iterm]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] early_time early_pin
    set late_time [lindex $arrivals end 0]
    puts [format "Clock: %s hubs fed at %.1f and %.1f ps" $name $early_time $late_time]
    if {$late_time - $early_time >= 10.0} {
      set hub [$early_pin getInst]
      lassign [$hub getLocation] x y
      set trim [make_buffer [$hub getName]_trim BUFx12_ASAP7_75t_L [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set net [$early_pin getNet]
      $early_pin disconnect
      [$trim findITerm A] connect $net
      $early_pin connect [[$trim findITerm Y] getNet]
      delay_feed_root $trim [list $early_pin {}] core_clk $late_time
    }
  }
  delay_feed_root $root [dict get $stage_pins $name] core_clk $stage_target
}

advance_input_gates core_clk -35.0
# The advance can feed a gate's buffer from a net that starts by the clock
# port, across the die from the gate. In T21's first run clkbuf_gate_1 and
# clkbuf_gate_2, beside the fill port's two gates, hung on
# clkbuf_delay_0_net and read 515 ps of slew at the routed extraction,
# where the placement estimate on M5 had them in time. A head of such a
# feed more than 90 um from the net's driver gets repeaters along the
# channels as a slice feed does, from the same driver.
set far_feeds {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_gate_* [$inst getName]]} continue
  set input [$inst findITerm A]
  set net [$input getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set driver_pin $iterm
    }
  }
  if {$driver eq ""} {
    error "Clock: [$inst getName] is fed from [$net getName], which no cell drives"
  }
  if {[string match clkbuf_gate_* [$driver getName]]} continue
  lassign [pin_center $input] x y
  lassign [pin_center $driver_pin] driver_x driver_y
  set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$length > 90.0} {
    puts [format "Clock: %s is %.0f um from %s, its feed gets repeaters" [$inst getName] $length [$driver getName]]
    $input disconnect
    dict lappend far_feeds [$driver getName] $input {}
  }
}
dict for {name pins} $far_feeds {
  feed_along_channels $pins 90.0 [$block findInst $name]
}
# The stage trees and the advanced gates' feeds may bring long hops of their own
clock_buffers_out_of_blocks core_clk
split_long_clock_hops clkhop_stage core_clk 120.0 90.0
# Registers that only capture inputs may stand up to 35 ps ahead of the
# mean (sign-off holds port registers within 44.45 ps of it), so that the
# inputs' 0 ps hold budget needs no buffer chains at the fill pins (T7).
balance_port_registers core_clk 25.0 4 35.0
set_placement_padding -global -left 1 -right 1
detailed_placement

estimate_parasitics -placement
report_clock_tree $::env(TOP_BUILD)/tree_clock.rpt {slow fast}
write_db $::env(TOP_BUILD)/tree.odb

# Budgets after the tree
read_sdc_checked $::env(TOP_DIR)/flow/wbuf/wbuf.sdc
estimate_parasitics -placement

# Repair
set setup_margin 10
set hold_margin 10
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports {scan_en scan_mode}]
hold_buffers_free
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
hold_buffers_barred
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# Reports
estimate_parasitics -placement
report_clock_tree $::env(TOP_BUILD)/cts_clock.rpt {slow fast}
report_stage_timing $::env(TOP_BUILD)/cts_timing.rpt
report_cells $::env(TOP_BUILD)/cts_cells.rpt
write_db $::env(TOP_BUILD)/cts.odb
