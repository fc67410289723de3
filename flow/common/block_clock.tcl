# Clock feeds of hardened blocks at the top

# A block's registers see the clock its abstract's clock tree path after its
# pin. The tree builder balanced the top's flops against that by a chain of
# 29 delay buffers and clocked the slices 400 to 480 ps late, which put the
# top's flops at 940 ps. Instead each block pin gets its own repeaters from
# the root net, and one delay chain in front of the top's own tree brings
# its flops to the blocks' registers.

# Mean of the max_clock_tree_path values in a block's Liberty view, in ps
proc block_insertion {lib_file} {
  set source [open $lib_file]
  set text [read $source]
  close $source
  if {![regexp {timing_type : max_clock_tree_path;.*?values\("([0-9.]+)"\);.*?values\("([0-9.]+)"\);} $text -> rise fall]} {
    error "Clock: no max_clock_tree_path in $lib_file"
  }
  return [expr {($rise + $fall) / 2}]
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

# Repeaters every step um along an L from the root buffer to each pin
proc feed_block_clocks {detached clock step} {
  set block [ord::get_db_block]
  set root [$block findInst clkbuf_0_${clock}]
  if {$root eq "NULL"} {
    error "Clock: no root buffer clkbuf_0_${clock}"
  }
  set feed [[$root findITerm A] getNet]
  lassign [$root getLocation] root_x root_y
  set root_x [ord::dbu_to_microns $root_x]
  set root_y [ord::dbu_to_microns $root_y]
  set index 0
  foreach {iterm old} $detached {
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set length [expr {abs($x - $root_x) + abs($y - $root_y)}]
    set count [expr {max(1, int(ceil($length / $step)))}]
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
      set buffer [make_buffer clkbuf_block_${index}_${stage} BUFx12_ASAP7_75t_L $bx $by]
      [$buffer findITerm A] connect $net
      set net [[$buffer findITerm Y] getNet]
    }
    $iterm connect $net
    puts [format "Clock: %s/%s fed through %d repeaters over %.0f um" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $count $length]
    incr index
  }
}

# Delay buffers of the tree builder, taken out
proc remove_delay_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "Clock: $removed delay buffers removed"
}

# A chain of BUFx12 between the root net and the top's root buffer, long
# enough that the top's flops meet the mean of the blocks' registers
proc delay_to_blocks {detached clock insertion} {
  set block [ord::get_db_block]
  set root [$block findInst clkbuf_0_${clock}]
  estimate_parasitics -placement
  set top [mean_clock_arrival $clock slow]
  set sum 0.0
  foreach {iterm old} $detached {
    set sum [expr {$sum + [clock_arrival_at "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $clock]}]
  }
  set blocks [expr {$sum / ([llength $detached] / 2) + $insertion}]
  set count [expr {int(round(($blocks - $top) / 24.0))}]
  puts [format "Clock: top flops at %.1f ps, block registers at %.1f ps, %d delay buffers" $top $blocks $count]
  if {$count <= 0} return
  lassign [$root getLocation] x y
  set net [[$root findITerm A] getNet]
  [$root findITerm A] disconnect
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [make_buffer clkbuf_delay_$stage BUFx12_ASAP7_75t_L [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    [$buffer findITerm A] connect $net
    set net [[$buffer findITerm Y] getNet]
  }
  [$root findITerm A] connect $net
  estimate_parasitics -placement
  puts [format "Clock: top flops now at %.1f ps" [mean_clock_arrival $clock slow]]
}
