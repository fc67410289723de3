# Top: slew repair on an extraction, over the buffer chains of
# flow/common/slew_chains.tcl
source $::env(TOP_DIR)/flow/common/slew_chains.tcl

# The nets of slew_nets without the clock nets, which are listed and left
# to the clock stages: a chain of data buffers on one delays every register
# behind it (T20: seven BUFx4f on the clock net of u_slice3's fill stage
# clocked that stage 289 ps after the top's mean).
proc signal_slew_nets {max_slew_ps margin_ps report} {
  set signal {}
  set clock {}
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
