# Clock feeds of hardened blocks and SRAMs

# A block's registers see the clock its abstract's clock tree path after its
# pin. The tree builder balanced the top's flops against that by a chain of
# 29 delay buffers and clocked the slices 400 to 480 ps late, which put the
# top's flops at 940 ps. Instead each block pin gets its own repeaters from
# the clock port, and one delay chain in front of the top's own tree brings
# its flops to the blocks' registers. The slice's SRAMs get feeds of the
# same kind, since the tree builder's macro tree ran over the macro row.

# Mean clock arrival at a block's registers after its clock pin, in ps,
# from the file that the block's abstract writes beside its view. The view's
# max_clock_tree_path is the latest register, and balancing the top's flops
# to it put them 89 to 112 ps after the slices' mean (run T6).
proc block_insertion {lib_file} {
  set path [file rootname $lib_file].insertion
  if {![file readable $path]} {
    error "Clock: no $path beside the block's view"
  }
  set source [open $path]
  set value [string trim [read $source]]
  close $source
  if {![string is double -strict $value]} {
    error "Clock: $path holds no number"
  }
  return $value
}

# A point inside a hardened block moves out over the nearest of its edges
# that leads into the core, since the block has no rows
proc inside_block {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return [list $x0 $y0 $x1 $y1]
    }
  }
  return {}
}

proc outside_blocks {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set cx0 [ord::dbu_to_microns [$core xMin]]
  set cy0 [ord::dbu_to_microns [$core yMin]]
  set cx1 [ord::dbu_to_microns [$core xMax]]
  set cy1 [ord::dbu_to_microns [$core yMax]]
  set x [expr {min(max($x, $cx0 + 1.0), $cx1 - 1.0)}]
  set y [expr {min(max($y, $cy0 + 1.0), $cy1 - 1.0)}]
  set box [inside_block $x $y]
  if {$box eq ""} {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  set moves [list [list [expr {$x - $x0}] [expr {$x0 - 1.5}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 1.5}] $y] \
    [list [expr {$y - $y0}] $x [expr {$y0 - 1.5}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 1.5}]]]
  foreach move [lsort -real -index 0 $moves] {
    lassign $move distance mx my
    if {$mx > $cx0 && $mx < $cx1 && $my > $cy0 && $my < $cy1 && [inside_block $mx $my] eq ""} {
      return [list $mx $my]
    }
  }
  error "Clock: no place outside the blocks near ($x, $y)"
}

proc make_buffer {name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Repeaters along an L from the root to each pin, every step um on the
# longest feed. Every feed gets as many, so that the feeds stay alike at
# both corners. The root is the clock port, or a buffer of the tree.
proc feed_block_clocks {detached clock step {root ""}} {
  set block [ord::get_db_block]
  if {$root eq ""} {
    set port [$block findBTerm $clock]
    set feed [$port getNet]
    set box [[lindex [$port getBPins] 0] getBBox]
  } else {
    set feed [[$root findITerm Y] getNet]
    set box [$root getBBox]
  }
  set root_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set root_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set prefix [expr {$root eq "" ? "clkbuf_block" : "[$root getName]"}]
  set longest 0.0
  foreach {iterm old} $detached {
    lassign [pin_center $iterm] x y
    set longest [expr {max($longest, abs($x - $root_x) + abs($y - $root_y))}]
  }
  set count [expr {max(1, int(ceil($longest / $step)))}]
  set index 0
  foreach {iterm old} $detached {
    lassign [pin_center $iterm] x y
    set length [expr {abs($x - $root_x) + abs($y - $root_y)}]
    set net $feed
    for {set stage 1} {$stage <= $count} {incr stage} {
      set along [expr {$length * $stage / $count}]
      set dx [expr {abs($x - $root_x)}]
      if {$along <= $dx} {
        set bx [expr {$root_x + ($x > $root_x ? $along : -$along)}]
        set by $root_y
      } else {
        set bx $x
        set by [expr {$root_y + ($y > $root_y ? 1 : -1) * ($along - $dx)}]
      }
      lassign [outside_blocks $bx $by] bx by
      set buffer [make_buffer ${prefix}_${index}_${stage} BUFx12_ASAP7_75t_L $bx $by]
      [$buffer findITerm A] connect $net
      set net [[$buffer findITerm Y] getNet]
    }
    $iterm connect $net
    puts [format "Clock: %s/%s fed through %d repeaters over %.0f um" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $count $length]
    incr index
  }
}

# Shorter feeds still arrive earlier. Each feed that is more than half a
# buffer early gets one more buffer in front of its pin, until all meet the
# target, or the first latest feed where there is none.
proc balance_block_feeds {detached clock {target ""}} {
  set added 0
  for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach {iterm old} $detached {
      lappend arrivals [list [clock_arrival_at "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $clock] $iterm]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set early [lindex $arrivals 0 0]
    set late [lindex $arrivals end 0]
    if {$round == 0} {
      set goal [expr {$target eq "" ? $late : $target}]
    }
    puts [format "Clock: feeds from %.1f to %.1f ps, target %.1f ps, %d buffers added" $early $late $goal $added]
    if {$goal - $early < 10.0} break

    foreach arrival $arrivals {
      lassign $arrival time iterm
      if {$goal - $time < 10.0} continue
      set net [$iterm getNet]
      lassign [pin_center $iterm] x y
      lassign [outside_blocks $x $y] x y
      set buffer [make_buffer clkbuf_feed_trim_$added BUFx12_ASAP7_75t_L $x $y]
      $iterm disconnect
      [$buffer findITerm A] connect $net
      $iterm connect [[$buffer findITerm Y] getNet]
      incr added
    }
  }
}

# Delay at the root of a set of feeds, one buffer at a time, until the
# latest feed is within half a buffer of the target
proc delay_feed_root {root detached clock target} {
  set box [$root getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  for {set stage 1} {$stage <= 20} {incr stage} {
    estimate_parasitics -placement
    set late 0.0
    foreach {iterm old} $detached {
      set late [expr {max($late, [clock_arrival_at "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $clock])}]
    }
    puts [format "Clock: latest feed at %.1f ps, target %.1f ps, %d root delay buffers" $late $target [expr {$stage - 1}]]
    if {$target - $late < 10.0} break

    set buffer [make_buffer [$root getName]_delay_$stage BUFx12_ASAP7_75t_L $x $y]
    set output [[$root findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $root} {
        $iterm disconnect
        $iterm connect [[$buffer findITerm Y] getNet]
      }
    }
    [$buffer findITerm A] connect $output
  }
}

# A chain of BUFx12 right after the clock port, in front of everything but
# the block feeds, long enough that the top's flops meet the mean of the
# blocks' registers. Each stage is measured, since a buffer's delay depends
# on its neighbours.
proc delay_to_blocks {detached clock insertion} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]

  # The loads of the port net other than the block feeds move to the end
  # of the chain, which starts with one buffer.
  set tail [make_buffer clkbuf_delay_0 BUFx12_ASAP7_75t_L $x $y]
  set tail_net [[$tail findITerm Y] getNet]
  foreach iterm [$port_net getITerms] {
    if {[string match clkbuf_block_* [[$iterm getInst] getName]]} continue
    $iterm disconnect
    $iterm connect $tail_net
  }
  [$tail findITerm A] connect $port_net

  set stage 1
  while {1} {
    estimate_parasitics -placement
    set top [mean_clock_arrival $clock slow]
    set sum 0.0
    foreach {iterm old} $detached {
      set sum [expr {$sum + [clock_arrival_at "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $clock]}]
    }
    set blocks [expr {$sum / ([llength $detached] / 2) + $insertion}]
    puts [format "Clock: top flops at %.1f ps, block registers at %.1f ps, %d delay buffers" $top $blocks $stage]
    if {$blocks - $top < 10.0 || $stage >= 40} break

    # One more stage at the head of the chain
    set buffer [make_buffer clkbuf_delay_$stage BUFx12_ASAP7_75t_L $x $y]
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {[string match clkbuf_delay_* [$inst getName]] && $inst ne $buffer} {
        $iterm disconnect
        $iterm connect [[$buffer findITerm Y] getNet]
      }
    }
    [$buffer findITerm A] connect $port_net
    incr stage
  }
}
