# Scan flop swap and chain stitching by odb

# scan_replace fails on ASAP7, so each DFFHQN becomes the SDFH of the same size
# and flavour by hand. Flops whose name matches skip_pattern (the synchronizers'
# first stages) stay plain. SI is left open until the chains are stitched.
proc swap_scan_flops {scan_enable skip_pattern} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set skipped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} {
      if {[string match {DFF*} $master_name] || [string match {DHL*} $master_name]} {
        error "Scan: [$inst getName] is a $master_name, which has no SDFH twin"
      }
      continue
    }
    set name [$inst getName]
    if {[string match $skip_pattern $name]} {
      incr skipped
      continue
    }

    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $term] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }

  puts "Scan: $swapped flops swapped to SDFH, $skipped synchronizer first stages left out"
}

# The port that clocks an instance, through buffers, inverters and clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

# Stitch the SDFH flops into chains by location. chains is a dict from clock
# port to the chain numbers of that domain, for example {core_clk {0 1 2 3}}.
# Each domain is cut into horizontal bands of equal flop count, one per chain,
# and each chain runs east along the lower half of its band and back west
# along the upper half, so that it starts and ends at the west edge.
proc stitch_scan_chains {chains report_file} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

  set domains {}
  foreach inst [$block getInsts] {
    if {![string match {SDFH*} [[$inst getMaster] getName]]} continue
    set clock [clock_source $inst]
    if {![dict exists $chains $clock]} {
      error "Scan: [$inst getName] is clocked from '$clock', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $x $y $inst]
  }

  set report [open $report_file w]
  puts $report "# chain clock length inversions scan_in scan_out, then the flops from scan_in"
  dict for {clock numbers} $chains {
    if {![dict exists $domains $clock]} {
      error "Scan: no flop is clocked from $clock"
    }
    set flops [lsort -integer -index 1 [dict get $domains $clock]]
    set total [llength $flops]
    set count [llength $numbers]

    for {set band 0} {$band < $count} {incr band} {
      set first [expr {$band * $total / $count}]
      set last [expr {($band + 1) * $total / $count - 1}]
      set members [lrange $flops $first $last]
      set middle [expr {[llength $members] / 2}]
      set east [lsort -integer -index 0 [lrange $members 0 [expr {$middle - 1}]]]
      set west [lsort -integer -decreasing -index 0 [lrange $members $middle end]]
      set order {}
      foreach entry [concat $east $west] {
        lappend order [lindex $entry 2]
      }

      set number [lindex $numbers $band]
      set scan_in [$block findBTerm "scan_in\[$number\]"]
      set scan_out [$block findBTerm "scan_out\[$number\]"]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "Scan: ports scan_in\[$number\] and scan_out\[$number\] must exist"
      }

      # Chain
      set net [$scan_in getNet]
      foreach flop $order {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$flop getName]_scan"]
          $output connect $net
        }
      }

      # The RTL ties scan_out low. Its driver goes, and a buffer from the
      # last flop takes its place.
      set out_net [$scan_out getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set old [$iterm getInst]
          $iterm disconnect
          remove_dangling_driver $old
        }
      }
      set buffer [odb::dbInst_create $block $buffer_master "scan_out${number}_buffer"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out_net
      $buffer setLocation {*}[[lindex $order end] getLocation]
      $buffer setPlacementStatus PLACED

      set length [llength $order]
      puts $report "chain $number $clock $length [expr {$length % 2}] [$scan_in getName] [$scan_out getName]"
      foreach flop $order {
        puts $report "  [$flop getName]"
      }
      puts "Scan: chain $number on $clock, $length flops"
    }
  }
  close $report
}

# Remove an instance that drives nothing any more, and the tie cell behind it
proc remove_dangling_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set terms [$net getITerms]
    if {[llength $terms] == 1 && [llength [$net getBTerms]] == 0} {
      set tie [[lindex $terms 0] getInst]
      if {[string match {TIE*} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
      }
    }
  }
}

# Chains in clock order
# After the tree, flops next to each other on a chain can sit on branches
# 130 ps apart, and each such shift path needs hold buffers. Each chain keeps
# its flops but takes them leaf by leaf, the leaves in falling order of their
# slow-corner arrival in 20 ps steps and by their old place in the chain
# within a step. Shift paths then run from a later clock to an earlier one,
# or within one leaf.
proc reorder_scan_chains {report_file} {
  set block [ord::get_db_block]
  set arrivals_by_pin {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set arrivals_by_pin [sta::get_full_name $pin] [expr {1e12 * [dict get $corners slow]}]
    }
  }

  # Chains as stitched, traced from each own chain's scan_in port through
  # port buffers and SI pins
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number]} continue
    set tail [$block findInst "scan_out${number}_buffer"]
    if {$tail eq "NULL"} continue
    set net [$bterm getNet]
    set flops {}
    while {1} {
      set flop ""
      set buffer ""
      foreach iterm [$net getITerms] {
        set name [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$name eq "SI" && [string match SDFH* $master]} {
          set flop [$iterm getInst]
        } elseif {$name eq "A" && [regexp {^BUF} $master] && [$iterm getInst] ne $tail} {
          set buffer [$iterm getInst]
        }
      }
      if {$flop ne ""} {
        lappend flops [$flop getName]
        set net [[$flop findITerm QN] getNet]
      } elseif {$buffer ne "" && [llength $flops] == 0} {
        set net [[$buffer findITerm Y] getNet]
      } else {
        break
      }
      if {[llength $flops] > 100000} {
        error "Scan: chain $number loops"
      }
    }
    if {[[$tail findITerm A] getNet] ne $net} {
      error "Scan: chain $number does not end on scan_out${number}_buffer"
    }
    set clock [clock_source [$block findInst [lindex $flops 0]]]
    dict set chains $number [dict create clock $clock scan_in [$bterm getName] \
      scan_out "scan_out\[$number\]" flops $flops]
  }
  if {[dict size $chains] == 0} {
    error "Scan: no chain in $report_file"
  }
  set report [open $report_file.new w]
  puts $report "# chain clock length inversions scan_in scan_out, then the flops from scan_in"
  dict for {number chain} $chains {
    set clock [dict get $chain clock]
    set flops [dict get $chain flops]

    # Leaves with their arrival and their mean place in the old chain
    set leaves {}
    set position 0
    foreach name $flops {
      set inst [$block findInst $name]
      set leaf [[[$inst findITerm CLK] getNet] getName]
      set pin_name "[string map {\\ {}} $name]/CLK"
      if {![dict exists $arrivals_by_pin $pin_name]} {
        error "Scan: no clock arrival at $pin_name"
      }
      set arrival [dict get $arrivals_by_pin $pin_name]
      dict lappend leaves $leaf [list $position $arrival $inst]
      incr position
    }
    set keyed {}
    dict for {leaf members} $leaves {
      set positions 0.0
      set arrivals 0.0
      foreach member $members {
        lassign $member place arrival
        set positions [expr {$positions + $place}]
        set arrivals [expr {$arrivals + $arrival}]
      }
      set step [expr {round($arrivals / [llength $members] / 20.0)}]
      lappend keyed [list $step [expr {$positions / [llength $members]}] $members]
    }
    set order {}
    foreach entry [lsort -integer -decreasing -index 0 [lsort -real -index 1 $keyed]] {
      foreach member [lsort -integer -index 0 [lindex $entry 2]] {
        lappend order [lindex $member 2]
      }
    }

    # Rewire the chain from its scan_in net
    set head [[[$block findInst [lindex $flops 0]] findITerm SI] getNet]
    set net $head
    foreach flop $order {
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $net
      set net [[$flop findITerm QN] getNet]
    }
    set buffer [$block findInst "scan_out${number}_buffer"]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED

    set length [llength $order]
    puts $report "chain $number $clock $length [expr {$length % 2}] [dict get $chain scan_in] [dict get $chain scan_out]"
    foreach flop $order {
      puts $report "  [$flop getName]"
    }
    puts "Scan: chain $number reordered by clock arrival, [dict size $leaves] leaves"
  }
  close $report
  file rename -force $report_file.new $report_file
}
