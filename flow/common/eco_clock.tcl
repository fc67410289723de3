# Clock repairs on a routed database

# Port registers on a routed database, timed from its extraction. The tree
# stage balances them on estimated wires, and in T16 four registers of
# g_request[3]'s stage stood 63.1 ps ahead of the mean at sign-off (limit
# 44.45 ps): that stage's clock comes over 181 um of repeated wire, which
# routed faster than its estimate.
#
# Registers that only capture inputs may stand up to 40 ps ahead, since the
# tree puts them up to 35 ps ahead on purpose (their 0 ps hold budget then
# needs no buffers at the fill pins). In T17 a single window of 30 ps put a
# BUFx2 on 13 leaf nets of u_ingress.skid_clk with 17 to 20 registers each.
# After routing, hold into those registers missed by up to 43.4 ps at SS,
# and the next round's repair found 541 endpoints under its margin. A leaf
# with more than six registers now gets a BUFx4, and a buffer of an earlier
# round whose registers stand more than the window behind the mean is taken
# out again.
proc balance_routed_port_registers {clock window input_window {rounds 3}} {
  set block [ord::get_db_block]
  set count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set mean [expr {1e12 * [dict get [lindex [::clock_arrival::measure $clock] 2] slow]}]
    set arrivals [port_registers $clock]
    set inputs [port_registers $clock inputs]
    set early {}
    set late {}
    dict for {pin arrival} $arrivals {
      set limit [expr {[dict exists $inputs $pin] ? $input_window : $window}]
      set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      if {$arrival < $mean - $limit} {
        dict lappend early $net $pin
      } elseif {$arrival > $mean + $window && [string match clknet_routed_port_* $net]} {
        dict set late $net 1
      }
    }
    set earliest [expr {[tcl::mathfunc::min {*}[dict values $arrivals]] - $mean}]
    set latest [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - $mean}]
    puts [format "Clock: routed %s port registers %d, mean %.1f ps, from %+.1f to %+.1f ps, %d leaf nets early, %d late behind a port buffer" \
      $clock [dict size $arrivals] $mean $earliest $latest [dict size $early] [dict size $late]]
    if {[dict size $early] == 0 && [dict size $late] == 0} break

    dict for {net pins} $early {
      incr count
      set cell [expr {[llength $pins] > 6 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
      insert_buffer -buffer_cell $cell -net $net -load_pins [get_pins $pins] \
        -buffer_name clkbuf_routed_port_$count -net_name clknet_routed_port_$count
      puts "Clock: [llength $pins] port registers on $net get clkbuf_routed_port_$count ($cell)"
    }
    foreach net_name [dict keys $late] {
      set net [$block findNet $net_name]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match clkbuf_routed_port_* [$driver getName]]} continue
      set input [[$driver findITerm A] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $driver} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      puts "Clock: [$driver getName] taken out, its registers stood late"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      # The leaf net above now reaches the registers too, so it is routed again
      if {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
      }
    }
  }
  puts "Clock: $count port delay buffers on the routed $clock"
}

# Clock pins of flops and gates over limit_ps of slew at the slow corner,
# on a routed database with its extraction. Each gets a BUFx4 of its own
# beside it, fed from the net above its leaf buffer, so that the long wire
# ends at a buffer input (held to the data slew limit) and the pin's
# arrival stays about where it was. Names already taken by an earlier round
# are skipped: in T17 the second round stopped on a clkbuf_sink name that
# the first round had used.
proc buffer_slow_clock_pins {limit_ps} {
  set block [ord::get_db_block]
  set count 0
  set index 0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew <= $limit_ps} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set leaf ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set leaf [$other getInst] }
    }
    if {$leaf eq "" || [$leaf findITerm A] eq "NULL" || [[$leaf findITerm A] getNet] eq "NULL"} {
      puts [format "Clock: %s at %.1f ps of slew left, no leaf buffer with an input net above it" [get_full_name $pin] $slew]
      continue
    }
    set parent [[$leaf findITerm A] getNet]
    incr index
    while {[$block findInst clkbuf_sink_$index] ne "NULL" || [$block findNet clkbuf_sink_${index}_net] ne "NULL"} {
      incr index
    }
    lassign [$inst getLocation] x y
    set buffer [make_buffer clkbuf_sink_$index BUFx4_ASAP7_75t_L \
      [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 0.27}]]
    [$buffer findITerm A] connect $parent
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
    incr count
    puts [format "Clock: %s at %.1f ps of slew gets clkbuf_sink_%d from %s" \
      [get_full_name $pin] $slew $index [$parent getName]]
  }
  puts "Clock: $count clock pins over $limit_ps ps of slew buffered"
  return $count
}
