# Top: slew repair on an extraction, over the buffer chains of
# flow/common/slew_chains.tcl
source $::env(TOP_DIR)/flow/common/slew_chains.tcl

# The nets of slew_nets without the clock nets, which are listed, kept in
# ::clock_slew_nets and left to the clock repairs: a chain of data buffers on one delays every register
# behind it (T20: seven BUFx4f on the clock net of u_slice3's fill stage
# clocked that stage 289 ps after the top's mean).
proc signal_slew_nets {max_slew_ps margin_ps report} {
  set signal {}
  set clock {}
  set ::clock_slew_nets {}
  foreach name [slew_nets $max_slew_ps $margin_ps $report] {
    # The database escapes the brackets of a bus bit that is a net of its
    # own (T21: u_ingress.g_feed\[2\].incoming_data\[93\])
    set net "NULL"
    foreach form [list $name [string map {[ \\[ ] \\]} $name] [string map [list \\ ""] $name]] {
      set net [[ord::get_db_block] findNet $form]
      if {$net ne "NULL"} break
    }
    if {$net eq "NULL"} {
      error "ECO: net $name of $report not found"
    }
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock $name
      lappend ::clock_slew_nets $net
    } else {
      lappend signal $name
    }
  }
  puts "ECO: [llength $clock] clock nets over the slew limit, left to the clock stages: $clock"
  return $signal
}

# Nets still over the limit without a chain, since every load stands near
# the driver or near a load that does, are split into four strips when
# they have more than min_loads loads, whatever drives them (T20s: a BUFx10
# before 79 loads read 335 ps at FF at sign-off, where the stage had split
# only behind BUFx16f and larger). A net that got a chain still carries its
# old extraction and is left alone. Nets with fewer loads are listed.
proc split_unchained_nets {names min_loads buffer_cell} {
  foreach name $names {
    set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    if {[llength [get_cells -of_objects $loads -filter "name =~ slew_buf_*"]]} continue
    if {[llength $loads] > $min_loads} {
      split_near_loads $name 4 $buffer_cell
    } else {
      puts "ECO: $name, [llength $loads] loads and no chain, left over the slew limit"
    }
  }
}

# Clock nets over the limit that drive no flop, such as feeds and tree
# nets, get wires of double width and spacing, since their slew comes from
# the wire (T21: clkbuf_block_root_0_1_net, 196 um from one repeater of
# u_slice0's feed to the next across a slice, read 385 ps at the routed
# extraction). The caller removes their wires, so that they are routed
# again. Clock nets before flops are left to the clock pin buffers.
proc widen_clock_nets {nets} {
  set block [ord::get_db_block]
  set rule ""
  foreach candidate [$block getNonDefaultRules] {
    if {[$candidate getName] eq "clock_wide"} { set rule $candidate }
  }
  if {$rule eq ""} {
    set rules {M2:0.036 M3:0.036 M4:0.048 M5:0.048 M6:0.064 M7:0.064}
    create_ndr -name clock_wide -width $rules -spacing $rules
    foreach candidate [$block getNonDefaultRules] {
      if {[$candidate getName] eq "clock_wide"} { set rule $candidate }
    }
  }
  set widened {}
  foreach net $nets {
    set flops 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops} {
      puts "ECO: clock net [$net getName] drives $flops flops, left to the clock pin buffers"
      continue
    }
    $net setNonDefaultRule $rule
    lappend widened $net
    puts "ECO: clock net [$net getName] gets double width and spacing"
  }
  return $widened
}
