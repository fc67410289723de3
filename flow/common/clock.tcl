# Clock tree helpers

# Macro clock pins come off the net before the tree is built, and get feeds
# of their own afterwards.
proc detach_macro_clocks {masters pin} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "Clock: [$inst getName] has no connected $pin pin"
    }
    lappend detached $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
  puts "Clock: [expr {[llength $detached] / 2}] macro clock pins detached"
  return $detached
}

# True when the clock reaches the instance through a clock gate
proc behind_clock_gate {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return 0
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set inst $driver
  }
  error "Clock: no root found above [$inst getName]"
}

# Output nets of ungated tree buffers that clock flops directly
proc leaf_clock_nets {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]] || [behind_clock_gate $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        set master [[[$load getInst] getMaster] getName]
        if {[[$load getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} $master]} {
          lappend leaves $net $inst
          break
        }
      }
    }
  }
  return $leaves
}

# Slow-corner clock arrival in ps at one pin
proc clock_arrival_at {pin_name clock} {
  set pin [get_pins $pin_name]
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock slow]} {
    error "Clock: no $clock arrival at $pin_name"
  }
  return [expr {1e12 * [dict get $times $clock slow]}]
}

# Nets from a tree buffer's input up to the clock port
proc ancestor_nets {inst} {
  set nets {}
  while {1} {
    set net [[$inst findITerm A] getNet]
    lappend nets $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
    set inst $driver
  }
  return $nets
}

# Each SRAM gets a buffer of its own beside its clock pin. On a leaf net,
# four macros on one buffer gave 700 ps of slew, and fed from the level
# above the leaf their long wires made them 100 ps late. So each buffer is
# tried on every net from the nearest leaf's input up to the root, and
# stays where the macro's arrival comes closest to the flops' mean.
proc attach_macro_clocks {detached clock} {
  set block [ord::get_db_block]
  set leaves [leaf_clock_nets]
  if {[llength $leaves] == 0} {
    error "Clock: no leaf buffer of the tree found"
  }
  set target [mean_clock_arrival $clock slow]
  set index 0
  foreach {iterm root} $detached {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e30
    foreach {net buffer} $leaves {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }

    set name clkbuf_macro_${index}
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"

    set chosen ""
    set chosen_error 1e30
    foreach feed [ancestor_nets $best] {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $feed
      estimate_parasitics -placement
      set arrival [clock_arrival_at $pin_name $clock]
      if {abs($arrival - $target) < $chosen_error} {
        set chosen $feed
        set chosen_error [expr {abs($arrival - $target)}]
        set chosen_arrival $arrival
      }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $chosen
    incr index
    puts [format "Clock: %s on %s from %s, %.1f ps against the flops' %.1f ps" $pin_name $name \
      [$chosen getName] $chosen_arrival $target]
  }
}

# Insertion delay and skew at every corner
proc report_clock_tree {path corners} {
  set report [open $path w]
  close $report
  foreach corner $corners {
    report_clock_skew -corner $corner -digits 1 >> $path
  }
  report_clock_properties >> $path
}

# Mean arrival in ps at the slow corner of the flops on the ungated branch of
# a clock (the tree builder's CLOCK_regs nets) and of those behind gates
proc branch_arrivals {clock} {
  set sums {ungated 0.0 gated 0.0}
  set counts {ungated 0 gated 0}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    if {![dict exists $corners slow]} continue
    set branch [expr {[string match "*${clock}_regs*" [sta::get_full_name [$pin net]]] ? "ungated" : "gated"}]
    dict set sums $branch [expr {[dict get $sums $branch] + 1e12 * [dict get $corners slow]}]
    dict incr counts $branch
  }
  if {[dict get $counts ungated] == 0 || [dict get $counts gated] == 0} {
    error "Clock: $clock has no flops on one of its branches ($counts)"
  }
  return [list [expr {[dict get $sums ungated] / [dict get $counts ungated]}] \
    [expr {[dict get $sums gated] / [dict get $counts gated]}]]
}

# The tree builder balances the ungated branch against the gated ones with
# a chain of delay buffers, and overshoots by about 130 ps at both corners.
# We take buffers out of that chain while the ungated flops stay later than
# the gated ones by more than half a buffer.
proc trim_delay_chain {clock} {
  set block [ord::get_db_block]
  set head [$block findInst clkbuf_regs_0_${clock}]
  if {$head eq "NULL"} {
    puts "Clock: $clock has no separate register branch"
    return
  }
  set chain {}
  set inst $head
  while {1} {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
    lappend chain $driver
    set inst $driver
  }

  while {1} {
    estimate_parasitics -placement
    lassign [branch_arrivals $clock] ungated gated
    puts [format "Clock: %s ungated flops at %.1f ps, gated at %.1f ps, %d delay buffers" \
      $clock $ungated $gated [llength $chain]]
    if {[llength $chain] == 0 || $ungated - $gated < 14.0} break

    set buffer [lindex $chain 0]
    set chain [lrange $chain 1 end]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Registers of a clock on paths from or to the level's ports. Clock, scan
# and constant inputs are left out.
proc port_registers {clock {which all}} {
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[string match scan_* $name] || [string match {*clk} $name]} continue
    lappend inputs $port
  }
  set outputs {}
  foreach port [get_ports -filter "direction == output"] {
    if {[string match scan_* [get_full_name $port]]} continue
    lappend outputs $port
  }
  set capture {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[string first / [get_full_name $pin]] < 0} continue
    dict set capture [get_full_name [get_cells -of_objects $pin]] 1
  }
  set launch {}
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[string first / [get_full_name $pin]] < 0} continue
    dict set launch [get_full_name [get_cells -of_objects $pin]] 1
  }
  # all: either kind; inputs: registers that capture inputs and launch no
  # output; others: the rest of all
  set registers {}
  foreach name [dict keys [dict merge $capture $launch]] {
    set input_only [expr {[dict exists $capture $name] && ![dict exists $launch $name]}]
    if {$which eq "all" || ($which eq "inputs" && $input_only) || ($which eq "others" && !$input_only)} {
      dict set registers $name 1
    }
  }
  set clock_pins {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $latencies $clock] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $name] && [dict exists $corners slow]} {
      dict set clock_pins [get_full_name $pin] [expr {1e12 * [dict get $corners slow]}]
    }
  }
  return $clock_pins
}

# Port registers are held to the mean arrival of their clock's registers.
# Each round puts a buffer on the clock pins of the registers that are more
# than the window ahead of it, one buffer for each leaf net. Registers behind
# the mean are only reported.
#
# With input_window, the registers that only capture inputs are held to that
# wider window instead. An input's hold budget is 0 ps from the register
# nearest the mean, so a capture register behind the mean asks for as many
# hold buffers as it is late; one a little ahead of it asks for none. T7's
# BUFx2 on the fill inputs' capture registers put them 48 ps behind the
# reference at FF, and its tree stage added 3,962 hold buffers, most of
# them on the 512 fill data inputs.
proc balance_port_registers {clock window {rounds 4} {input_window ""}} {
  set count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set mean [expr {1e12 * [dict get [lindex [::clock_arrival::measure $clock] 2] slow]}]
    set arrivals [port_registers $clock]
    set limits {}
    if {$input_window eq ""} {
      foreach pin [dict keys $arrivals] { dict set limits $pin $window }
    } else {
      set inputs [port_registers $clock inputs]
      foreach pin [dict keys $arrivals] {
        dict set limits $pin [expr {[dict exists $inputs $pin] ? $input_window : $window}]
      }
    }
    set early {}
    set latest 0.0
    dict for {pin arrival} $arrivals {
      set latest [expr {max($latest, $arrival - $mean)}]
      if {$arrival < $mean - [dict get $limits $pin]} {
        dict lappend early [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
      }
    }
    set earliest [expr {[tcl::mathfunc::min {*}[dict values $arrivals]] - $mean}]
    puts [format "Clock: %s port registers %d, mean %.1f ps, from %+.1f to %+.1f ps, %d leaf nets early" \
      $clock [dict size $arrivals] $mean $earliest $latest [dict size $early]]
    if {[dict size $early] == 0} break
    dict for {net pins} $early {
      incr count
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins [get_pins $pins] \
        -buffer_name clkbuf_port_$count -net_name clknet_port_$count
    }
  }
  puts "Clock: $count port delay buffers on $clock"
}

# The tree builder's sink clusters can leave a flop tens of um from its
# leaf buffer, where its long wire makes it late and breaks the clock slew
# limit (an output register 80 um from its leaf in S4). Such a flop moves
# to the nearest leaf of the same gated or ungated clock.
proc clock_group {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return root
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return root
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set inst $driver
  }
  error "Clock: no root found above [$inst getName]"
}

proc reattach_far_sinks {distance {max_sinks 28}} {
  set limit [ord::microns_to_dbu $distance]
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set sinks {}
    foreach load [[$output getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
        lappend sinks $load
      }
    }
    if {[llength $sinks] == 0} continue
    lassign [$inst getLocation] x y
    dict set leaves [$inst getName] [list [$output getNet] $x $y [clock_group $inst] [llength $sinks] $sinks]
  }

  set moved 0
  dict for {name leaf} $leaves {
    lassign $leaf net x y group count sinks
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] sink_x sink_y
      set own [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$own <= $limit} continue
      set best ""
      set best_distance $own
      dict for {other candidate} $leaves {
        lassign $candidate other_net other_x other_y other_group other_count
        if {$other_group ne $group || $other_count >= $max_sinks} continue
        set other_distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
        if {$other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best eq "" || $own - $best_distance < $limit / 2} continue
      $sink disconnect
      $sink connect [lindex [dict get $leaves $best] 0]
      dict set leaves $best [lreplace [dict get $leaves $best] 4 4 [expr {[lindex [dict get $leaves $best] 4] + 1}]]
      incr moved
    }
  }
  puts "Clock: $moved flops moved to a nearer leaf, farther than $distance um from their own"
}

# The clock gate above a register, or "" for an ungated one
proc clock_gate_of {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set clock_pin [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : [$inst findITerm A] ne "NULL" ? "A" : "CLK"}]]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set inst $driver
  }
  error "Clock: no root found above [$inst getName]"
}

# Mean slow-corner arrival in ps over a sample of register clock pins
proc sample_arrival {pins clock} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival_at $pin $clock]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# An input's hold budget is 0 ps from the register nearest the clock's
# mean, so registers that capture inputs and stand behind the mean ask for
# hold buffers at the input pins, as many as they are late. In T7 and T8
# the fill data inputs' capture registers sit behind one clock gate whose
# branch the tree builder made three levels deep, 39 ps behind the
# reference at FF, and the tree stage put 1,677 hold buffers in a 20 x 60
# um strip at the fill pins, where detailed routing failed (T7: 688 of 689
# violations there).
#
# For each clock gate whose registers are all such capture registers (at
# least min_registers of them) and whose mean stands later than offset ps
# from the clock's mean, the gate gets a buffer of its own beside it, fed
# from the tree net, from the gate's own up to the root, that brings its
# registers nearest to mean + offset, with delay buffers in front where the
# chosen net is too early. Sign-off holds port registers within 44.45 ps
# of the mean at each corner.
proc advance_input_gates {clock offset {min_registers 32}} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set mean [mean_clock_arrival $clock slow]
  set inputs [port_registers $clock inputs]
  set others [port_registers $clock others]
  set groups {}
  dict for {pin arrival} [dict merge $inputs $others] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    set gate [clock_gate_of $inst]
    if {$gate eq ""} continue
    set kind [expr {[dict exists $inputs $pin] ? "inputs" : "others"}]
    dict lappend groups [$gate getName] [list $kind $pin $arrival]
  }
  set count 0
  dict for {name members} $groups {
    set pins {}
    set sum 0.0
    set mixed 0
    foreach member $members {
      lassign $member kind pin arrival
      if {$kind ne "inputs"} { set mixed 1 }
      lappend pins $pin
      set sum [expr {$sum + $arrival}]
    }
    set late [expr {$sum / [llength $pins] - $mean}]
    puts [format "Clock: gate %s, %d port registers at %+.1f ps%s" $name [llength $pins] $late \
      [expr {$mixed ? ", some launch outputs" : ""}]]
    if {$mixed || [llength $pins] < $min_registers || $late <= $offset + 8.0} continue
    set sample [lrange [lsort $pins] 0 15]

    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    set old_net [$clock_pin getNet]
    set driver ""
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set candidates [concat [list $old_net] [ancestor_nets $driver]]
    lassign [$gate getLocation] gx gy
    set x [ord::dbu_to_microns $gx]
    set y [expr {[ord::dbu_to_microns $gy] + 0.27}]
    incr count
    set buffer [make_buffer clkbuf_gate_$count BUFx12_ASAP7_75t_L $x $y]
    $clock_pin disconnect
    $clock_pin connect [[$buffer findITerm Y] getNet]
    set best ""
    foreach net $candidates {
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $net
      estimate_parasitics -placement
      set arrival [expr {[sample_arrival $sample $clock] - $mean}]
      puts [format "Clock: %s from %s, registers at %+.1f ps" $name [$net getName] $arrival]
      if {$best eq "" || abs($arrival - $offset) < abs([lindex $best 1] - $offset)} {
        set best [list $net $arrival]
      }
    }
    lassign $best net arrival
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    # Delay buffers in front while the registers stand more than half a
    # buffer ahead of the target
    set stage 0
    set head $buffer
    while {$arrival < $offset - 8.0 && $stage < 8} {
      incr stage
      set delay [make_buffer clkbuf_gate_${count}_delay_$stage BUFx4_ASAP7_75t_L $x [expr {$y + 0.27 * $stage}]]
      [$head findITerm A] disconnect
      [$delay findITerm A] connect $net
      [$head findITerm A] connect [[$delay findITerm Y] getNet]
      set head $delay
      estimate_parasitics -placement
      set arrival [expr {[sample_arrival $sample $clock] - $mean}]
    }
    puts [format "Clock: gate %s with %d input registers moved from %+.1f to %+.1f ps, %d delay buffers" \
      $name [llength $pins] $late $arrival $stage]
  }
  puts "Clock: $count input gates advanced on $clock"
}
