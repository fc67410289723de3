# Flat timing of wbuf and its four slices with extracted parasitics, one corner and mode per session

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

if {[info commands ord::get_db] ne ""} {
  error "flat_timing: run with sta, because openroad links a Verilog netlist only after a LEF technology is read"
}

set corner [setting CORNER slow]
set mode [setting MODE func]
set view [setting FLAT_VIEW flat]
if {$corner ni {slow fast}} {
  error "flat_timing: CORNER must be slow or fast, not $corner"
}
if {$mode ni {func shift}} {
  error "flat_timing: MODE must be func or shift, not $mode"
}
if {$view ni {flat abstract}} {
  error "flat_timing: FLAT_VIEW must be flat or abstract, not $view"
}
set suffix [dict get {func "" shift _shift} $mode]

set top_netlist [setting FLAT_TOP_NETLIST build/wbuf/6_final.v]
set top_spef [setting FLAT_TOP_SPEF build/wbuf/6_final.spef]
set top_sdc [setting FLAT_TOP_SDC flow/wbuf/wbuf$suffix.sdc]
set slice_netlist [setting FLAT_SLICE_NETLIST build/wbuf_slice/6_final.v]
set slice_spef [setting FLAT_SLICE_SPEF build/wbuf_slice/6_final.spef]
set slice_sdc [setting FLAT_SLICE_SDC flow/wbuf_slice/wbuf_slice$suffix.sdc]
set slice_lib [setting FLAT_SLICE_ABSTRACT build/wbuf_slice/abstract]/wbuf_slice_$corner.lib
set out [setting FLAT_OUT build/flat_timing/$mode/$corner]
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 10]
set tolerance [setting FLAT_ABSTRACT_TOLERANCE 5]
set instances {u_slice0 u_slice1 u_slice2 u_slice3}
set macros {fakeram_256x64 fakeram7_64x256 fakeram7_64x28 fakeram7_256x32}

if {$view eq "flat"} {
  set inputs [list $top_netlist $top_spef $top_sdc $slice_netlist $slice_spef $slice_sdc $slice_lib]
} else {
  set inputs [list $top_netlist $top_spef $top_sdc $slice_lib]
}
foreach path $inputs {
  if {![file readable $path]} {
    error "flat_timing: can't read $path"
  }
}
file mkdir $out
set failures {}

# Abstract session
# The same top, timed on the slice's Liberty view as the top's sign-off
# reads it, runs first in a session of its own, because one session can't
# hold the slice both as a cell and as a module.
if {$view eq "flat"} {
  set abstract_out $out/abstract
  file delete -force $abstract_out
  file mkdir $abstract_out
  set ::env(FLAT_VIEW) abstract
  set ::env(FLAT_OUT) $abstract_out
  set abstract_failed [catch {
    exec sta -no_init -no_splash -threads [sta::thread_count] -exit [info script] >& $abstract_out/sta.log
  }]
  set ::env(FLAT_VIEW) flat
  set ::env(FLAT_OUT) $out
  if {$abstract_failed} {
    lappend failures "the abstract session failed, see $abstract_out/sta.log"
  }
}

# Liberty and netlists
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}
source flow/common/libraries.tcl
read_asap7_liberty $corner $macros
if {$view eq "flat"} {
  read_verilog $top_netlist
  read_verilog $slice_netlist
  link_design -no_black_boxes wbuf
  foreach instance $instances {
    set cell [get_cells $instance]
    if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
      error "flat_timing: $instance is not a wbuf_slice module of $slice_netlist"
    }
  }
} else {
  read_liberty $slice_lib
  read_verilog $top_netlist
  link_design -no_black_boxes wbuf
  foreach instance $instances {
    set cell [get_cells $instance]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "wbuf_slice" || [get_property $cell is_hierarchical]} {
      error "flat_timing: $instance is not the wbuf_slice cell of $slice_lib"
    }
  }
}

with_output_to_variable units { report_units }
if {![regexp {time 1ps} $units]} {
  error "flat_timing: the session's time unit is not 1ps:\n$units"
}

# Parasitics
read_spef $top_spef
if {$view eq "flat"} {
  foreach instance $instances {
    read_spef -path $instance $slice_spef
  }
}

# Drivers left out of the SPEF are counted only where their net has a load.
# A macro output that nothing reads has no wire, so it is listed apart.
# Partly annotated drivers are counted as the report gives them.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
      $annotation -> unannotated_count unannotated partial_count]} {
  error "flat_timing: report_parasitic_annotation gave no counts:\n$annotation"
}
set loaded {}
set dangling {}
foreach line [split $unannotated \n] {
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set port [get_ports -quiet $name]
    set pin [expr {[llength $port] == 1 ? [sta::get_port_pin $port] : "NULL"}]
  }
  if {$pin eq "NULL"} {
    error "flat_timing: unparsed line of report_parasitic_annotation: $line"
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr loads
    }
  }
  $connected finish
  if {$loads} {
    lappend loaded $name
  } else {
    lappend dangling $name
  }
}
if {[llength $loaded] + [llength $dangling] != $unannotated_count} {
  error "flat_timing: report_parasitic_annotation listed [expr {[llength $loaded] + [llength $dangling]}] of $unannotated_count unannotated drivers"
}
set stream [open $out/annotation.rpt w]
puts $stream $annotation
puts $stream "Unannotated drivers with loads ([llength $loaded]):"
puts $stream [join $loaded \n]
puts $stream "Unannotated drivers without loads ([llength $dangling]):"
puts $stream [join $dangling \n]
close $stream
if {[llength $loaded] + $partial_count > $unannotated_limit} {
  lappend failures "[llength $loaded] unannotated and $partial_count partially annotated drivers with loads, more than $unannotated_limit"
}

# Clock arrivals
# Early and late arrival of the rising edge at a register clock pin

proc clock_times {pin clock} {
  set early {}
  set late {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \^(?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> name]} continue
      if {$name ne $clock} continue
      if {$side eq "min"} {
        lappend early [sta::time_sta_ui [$path arrival]]
      } else {
        lappend late [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $early] || ![llength $late]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

proc in_slice {name} {
  foreach instance $::instances {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return ""
}

# Top reference
# The top's sign-off reads the slices and SRAMs as macros, so its port
# delays count from the register nearest the mean arrival at the top's own
# flops. at_mean_arrival in this session would take the slices' flops and
# the SRAMs into the mean as well (70 ps early at the slow corner on T6), so
# the top's SDC is read with this reference instead.
set references {}

proc top_reference {clock} {
  foreach other [all_clocks] {
    if {![get_property $other is_virtual]} {
      set_propagated_clock $other
    }
  }
  sta::find_requireds

  set midpoints {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set instance [$pin instance]
    set cell [get_property $instance ref_name]
    if {[in_slice $name] ne "" || [string match fakeram* $cell] || $cell eq "wbuf_slice"} continue
    set gate 0
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_driver] && [sta::is_clock $other]} {
        set gate 1
      }
    }
    $pins finish
    if {$gate} continue
    set times [clock_times $pin $clock]
    if {![llength $times]} continue
    dict set midpoints $name [list $pin [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]]
  }
  if {![dict size $midpoints]} {
    error "flat_timing: no flop of the top has a propagated $clock arrival"
  }

  set sum 0.0
  dict for {name entry} $midpoints {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / [dict size $midpoints]}]
  set ranked {}
  dict for {name entry} $midpoints {
    lappend ranked [list [expr {abs([lindex $entry 1] - $mean)}] $name]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name
  lassign [dict get $midpoints $name] pin midpoint
  dict set ::references $clock [list $name $midpoint $mean [dict size $midpoints]]
  return [list -clock $clock -reference_pin $pin]
}

# Constraints
set ::clock_tree_built 1
set stream [open $top_sdc]
set text [read $stream]
close $stream
if {![string match {*\[at_mean_arrival *} $text]} {
  error "flat_timing: $top_sdc sets no port delay through at_mean_arrival"
}
set stream [open $out/wbuf.sdc w]
puts -nonewline $stream [string map {{[at_mean_arrival } {[top_reference }} $text]
close $stream
read_sdc $out/wbuf.sdc

# Exceptions of this analysis, in both sessions
# func: the SDC holds scan_en at 0, so no scan flop captures its SI pin, but
# the Liberty check of SDFH on SI has no condition on SE, and OpenSTA times
# the scan paths in func too. They are false paths here through the slices'
# scan ports; the bench asserts scan_en low at every clock edge of every run
# (tb/wbuf_tb.sv), and mode shift times these ports against their budgets.
# shift: scan_mode at 1 holds every clock gate open, and OpenSTA passes no
# clock edge through an ICG whose SE is held at 1, which left the registers
# behind the gates untimed. Here the constant goes to every load of
# scan_mode's buffer tree but the gates' SE pins, which stay free, so that
# the clock passes as it does in silicon. SE is static in shift, so the
# checks at those pins are false paths.
set exception_note ""
if {$mode eq "func"} {
  set scan_pins [get_pins -quiet [lmap instance $instances {string cat $instance/scan_*}]]
  if {![llength $scan_pins]} {
    error "flat_timing: no scan pins on the slices"
  }
  set_false_path -through $scan_pins
  set exception_note "Scan paths through the slices' [llength $scan_pins] scan pins are false paths in func (scan_en held at 0)"
} else {
  proc buffer_tree_loads {port} {
    set loads {}
    set seen {}
    set queue [list [sta::get_port_pin [get_ports $port]]]
    while {[llength $queue]} {
      set queue [lassign $queue driver]
      set connected [$driver connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {![$other is_leaf] || ![$other is_load] || [$other is_top_level_port]} continue
        set name [get_full_name $other]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set instance [$other instance]
        if {[string match BUF* [get_property $instance ref_name]]} {
          set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
          if {[llength $outputs] != 1} {
            error "flat_timing: buffer [get_full_name $instance] on scan_mode has [llength $outputs] outputs"
          }
          lappend queue {*}$outputs
        } else {
          lappend loads $other
        }
      }
      $connected finish
    }
    return $loads
  }
  if {![regexp {set_case_analysis 1 \[get_ports scan_mode\]} $text]} {
    error "flat_timing: $top_sdc does not hold scan_mode at 1 in shift"
  }
  set free {}
  set held 0
  set loads [buffer_tree_loads scan_mode]
  unset_case_analysis [get_ports scan_mode]
  foreach pin $loads {
    if {[string match ICG* [get_property [$pin instance] ref_name]] && [$pin port_name] eq "SE"} {
      lappend free $pin
    } else {
      set_case_analysis 1 $pin
      incr held
    }
  }
  if {!$held} {
    error "flat_timing: scan_mode reaches no load but clock gates"
  }
  if {[llength $free]} {
    set_false_path -to $free
  }
  set exception_note "scan_mode is held at 1 at $held loads and left free at [llength $free] clock gates' SE pins, which are false-path endpoints"
}
puts "flat_timing: $exception_note"

# The top's SDC gives 10% only to its own two SRAM types. The slice's SDC
# gives it to every fakeram, so the slice's SRAMs get it here as well.
if {$view eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend failures "clock [get_name $clock] is not propagated"
  }
}
sta::find_requireds

# Setup and hold
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out/hold.rpt
with_output_to_variable slack_text {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
if {![regexp {worst slack max (-?[\d.]+)} $slack_text -> setup_slack]
    || ![regexp {worst slack min (-?[\d.]+)} $slack_text -> hold_slack]
    || ![regexp {tns max (-?[\d.]+)} $slack_text -> setup_tns]} {
  error "flat_timing: unparsed slack report:\n$slack_text"
}
# Slack through a set of pins, or nothing where no path is timed
proc slack {pins side} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e9} continue
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

proc lesser {a b} {
  if {$a eq ""} {
    return $b
  }
  if {$b eq "" || $a < $b} {
    return $a
  }
  return $b
}

# Worst slack at the endpoints of the top and inside each slice
set endpoint_slack {}
foreach pin [sta::endpoints] {
  set level [in_slice [get_full_name $pin]]
  if {$level eq ""} {
    if {![$pin is_top_level_port] && [get_property [$pin instance] ref_name] eq "wbuf_slice"} continue
    set level wbuf
  }
  foreach side {max min} {
    set value [slack [list $pin] $side]
    if {$value ne ""} {
      dict set endpoint_slack $level $side [lesser $value [expr {[dict exists $endpoint_slack $level $side] ? [dict get $endpoint_slack $level $side] : ""}]]
    }
  }
}

proc ps {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.1f $value]
}

# Misses by level
# A top before its ECO rounds misses on its own paths, so each failure
# names the levels whose endpoints miss, to keep those apart from the slices.
foreach side {max min} name {setup hold} value [list $setup_slack $hold_slack] {
  if {$value >= 0} continue
  set levels {}
  foreach level [concat $instances wbuf] {
    if {[dict exists $endpoint_slack $level $side] && [dict get $endpoint_slack $level $side] < 0} {
      lappend levels "$level ([ps [dict get $endpoint_slack $level $side]] ps)"
    }
  }
  lappend failures "$name slack $value ps[expr {[llength $levels] ? ", below 0 at the endpoints of [join $levels {, }]" : ""}]"
}

# Port classes, in the order of the reports
set port_classes {
  requests {req_valid req_op* req_slot* req_row*}
  weights {req_ready wgt_*}
  status {fill_ready free_* error}
  fill {fill_*}
  reset {core_rst_n}
  scan {scan_*}
  clock {core_clk}
  supply {VDD VSS}
}
set class_order {requests weights fill status reset scan clock}

proc port_class {port} {
  foreach {class patterns} $::port_classes {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $class
      }
    }
  }
  error "flat_timing: slice port $port is in no class"
}

proc slice_pins {instance} {
  set pins {}
  set iterator [[get_cells $instance] pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    dict set pins [$pin port_name] $pin
  }
  $iterator finish
  return $pins
}

# Abstract view: slack at every slice pin, then stop
if {$view eq "abstract"} {
  set stream [open $out/slacks.tsv w]
  dict for {clock reference} $references {
    puts $stream [join [concat reference $clock $reference] \t]
  }
  puts $stream [join [list worst $setup_slack $hold_slack] \t]
  puts $stream [join [list endpoints wbuf [ps [dict get $endpoint_slack wbuf max]] [ps [dict get $endpoint_slack wbuf min]]] \t]
  foreach instance $instances {
    dict for {port pin} [slice_pins $instance] {
      if {[port_class $port] in {clock supply}} continue
      puts $stream [join [list port $instance $port [get_property $pin direction] \
        [ps [slack [list $pin] max]] [ps [slack [list $pin] min]]] \t]
    }
  }
  close $stream
  puts "flat_timing: abstract view, corner $corner, mode $mode: setup $setup_slack ps, hold $hold_slack ps"
  exit 0
}

# Slice budgets
# The slice's SDC is read by a small interpreter that knows only the
# commands that SDC uses, so a change there stops the run instead of
# leaving a port out.
set sdc_ports {}
set sdc_excluded {}
set sdc_clock_ports {}
set sdc_periods {}
set sdc_setup_uncertainty {}
set sdc_delays {}

proc sdc_get_ports {args} {
  if {[string match -* [lindex $args 0]]} {
    error "get_ports [lindex $args 0] in the slice SDC is not read"
  }
  set token ports[dict size $::sdc_ports]
  dict set ::sdc_ports $token [concat {*}$args]
  return $token
}

proc sdc_all_ports {direction args} {
  set token ports[dict size $::sdc_ports]
  dict set ::sdc_ports $token *
  foreach word $args {
    if {$word ne "-no_clocks" || $direction ne "input"} {
      error "all_${direction}s $word in the slice SDC is not read"
    }
    dict set ::sdc_excluded $token 1
  }
  return $token
}

proc sdc_create_clock {args} {
  set name [lindex $args [lsearch -exact $args -name]+1]
  set period [lindex $args [lsearch -exact $args -period]+1]
  set token [lindex $args end]
  if {$name eq "" || ![string is double -strict $period] || ![dict exists $::sdc_ports $token]} {
    error "create_clock $args in the slice SDC is not read"
  }
  dict set ::sdc_periods $name $period
  lappend ::sdc_clock_ports {*}[dict get $::sdc_ports $token]
}

proc sdc_clock_uncertainty {args} {
  if {[lindex $args 0] eq "-setup" || ![string match -* [lindex $args 0]]} {
    foreach clock [lindex $args end] {
      dict set ::sdc_setup_uncertainty $clock [lindex $args end-1]
    }
  }
}

proc sdc_delay {direction args} {
  set clock ""
  set side both
  set values {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock { set clock [lindex $args [incr i]] }
      -reference_pin { incr i }
      -max { set side max }
      -min { set side min }
      -add_delay {}
      default {
        if {[string match -* $word] && ![string is double $word]} {
          error "$direction delay option $word in the slice SDC is not read"
        }
        lappend values $word
      }
    }
  }
  lassign $values delay token
  if {![dict exists $::sdc_ports $token]} {
    error "the slice SDC sets an $direction delay on '$token', which is not a port list"
  }
  if {$side ne "min"} {
    lappend ::sdc_delays [list $direction $clock $delay $token]
  }
}

set reader [interp create -safe]
foreach command {set_case_analysis set_driving_cell set_load set_timing_derate} {
  interp alias $reader $command {} list
}
interp alias $reader source {} list
interp alias $reader get_lib_cells {} list
interp alias $reader all_inputs {} sdc_all_ports input
interp alias $reader all_outputs {} sdc_all_ports output
interp alias $reader get_clocks {} list
interp alias $reader get_ports {} sdc_get_ports
interp alias $reader create_clock {} sdc_create_clock
interp alias $reader set_clock_uncertainty {} sdc_clock_uncertainty
interp alias $reader set_input_delay {} sdc_delay input
interp alias $reader set_output_delay {} sdc_delay output
interp alias $reader at_mean_arrival {} list -clock
set stream [open $slice_sdc]
set text [read $stream]
close $stream
$reader eval $text
interp delete $reader

proc port_budget {port direction} {
  set found {}
  foreach entry $::sdc_delays {
    lassign $entry side clock delay token
    if {$side ne $direction} continue
    if {[dict exists $::sdc_excluded $token] && $port in $::sdc_clock_ports} continue
    foreach pattern [dict get $::sdc_ports $token] {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
        set found [list $clock $delay]
      }
    }
  }
  return $found
}

# Register clock pins and their arrivals
set clock_pin_of {}
set register_times {}
set register_cell {}
set edge_triggered {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set edge_triggered [get_full_name $pin] 1
}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  dict set clock_pin_of [get_full_name [$pin instance]] $name
  dict set register_cell $name [get_property [$pin instance] ref_name]
  set times [clock_times $pin core_clk]
  if {[llength $times]} {
    dict set register_times $name $times
  }
}
if {![dict size $register_times]} {
  error "flat_timing: no register has a propagated core_clk arrival"
}

proc summary {values} {
  if {![llength $values]} {
    return {}
  }
  set lows [lmap pair $values {lindex $pair 0}]
  set highs [lmap pair $values {lindex $pair 1}]
  set means [lmap pair $values {expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}}]
  return [list [llength $values] [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] \
    [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]]
}

# The mean at each level's registers, as the SDC takes it: flops only,
# without SRAMs and clock gates
set level_times {}
dict for {name times} $register_times {
  if {![dict exists $edge_triggered $name]} continue
  if {[string match fakeram* [dict get $register_cell $name]]} continue
  set level [in_slice $name]
  if {$level eq ""} {
    set level wbuf
  }
  dict lappend level_times $level $times
}
set level_mean {}
foreach level [concat wbuf $instances] {
  if {![dict exists $level_times $level]} {
    error "flat_timing: $level has no flop with a propagated core_clk arrival"
  }
  dict set level_mean $level [lindex [summary [dict get $level_times $level]] 3]
}

# Port figures
# An input's figure is its latest arrival at the slice's first cells less
# the mean clock arrival at the flops of that instance. An output's figure
# is that mean plus the slice SDC's period less its setup uncertainty and
# less the required time at the slice's driver of the port, which is the
# time that the outside path takes from the port to its capture.
# The boundary pin is no timing node, so the short wire inside the slice
# from its pin to its port buffer counts on the outside in both. The slack
# of a port is that of the paths through the leaf pins beyond the boundary:
# the slice's loads of an input and the top's loads of an output.

proc data_times {pin clock} {
  set arrival {}
  set required {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^]max (\S+) [v^] } [$path tag] -> name] || $name ne $clock} continue
      if {[string match {* (clock *} [$path tag]]} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
      set time [sta::time_sta_ui [$path required]]
      if {abs($time) < 1e9 && ($required eq "" || $time < $required)} {
        set required $time
      }
    }
    $paths finish
  }
  return [list $arrival $required]
}

set port_rows {}
set unbudgeted {}
foreach instance $instances {
  set pins [slice_pins $instance]
  foreach port [lsort -dictionary [dict keys $pins]] {
    set pin [dict get $pins $port]
    set class [port_class $port]
    set direction [get_property $pin direction]
    set budget [port_budget $port $direction]
    if {![llength $budget] && $instance eq [lindex $instances 0]} {
      lappend unbudgeted "$port ($direction)"
    }
    if {$class in {clock supply}} continue
    lassign $budget clock delay

    # Leaf pins of the boundary net on each side
    set inside {}
    set outside {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_top_level_port]} {
        lappend outside $other
      } elseif {[$other is_leaf]} {
        if {[string match $instance/* [get_full_name $other]]} {
          lappend inside $other
        } else {
          lappend outside $other
        }
      }
    }
    $connected finish
    if {$direction eq "input"} {
      set inside [lmap other $inside {expr {[$other is_load] ? $other : [continue]}}]
      set outside [lmap other $outside {expr {[$other is_driver] ? $other : [continue]}}]
      set beyond $inside
    } else {
      set inside [lmap other $inside {expr {[$other is_driver] ? $other : [continue]}}]
      set outside [lmap other $outside {expr {[$other is_load] ? $other : [continue]}}]
      set beyond $outside
    }
    set setup [slack $beyond max]
    set hold [slack $beyond min]

    set figure {}
    set note {}
    if {$mode eq "func" && $class eq "scan"} {
      # A pin's slack property mixes the excepted paths' arrivals into
      # it, so no slack is read through these ports.
      set note "false path in func"
      set setup ""
      set hold ""
    } elseif {[llength $budget]} {
      set mean [dict get $level_mean $instance]
      foreach other $inside {
        lassign [data_times $other $clock] arrival required
        if {$direction eq "input" && $arrival ne ""} {
          set value [expr {$arrival - $mean}]
        } elseif {$direction eq "output" && $required ne ""} {
          set period [dict get $sdc_periods $clock]
          set uncertainty [expr {[dict exists $sdc_setup_uncertainty $clock] ? [dict get $sdc_setup_uncertainty $clock] : 0}]
          set value [expr {$period - $uncertainty + $mean - $required}]
        } else {
          continue
        }
        if {$figure eq "" || $value > $figure} {
          set figure $value
        }
      }
    }
    if {$figure eq "" && $note eq ""} {
      set values [lsort -unique [lmap other $inside {sta::pin_sim_logic_value $other}]]
      if {[llength $inside] && [llength $values] == 1 && $values in {0 1}} {
        set note "held at $values"
      } elseif {[llength $budget]} {
        set note untimed
        lappend untimed($instance,$class) $port
      } else {
        set note "no budget"
      }
    }
    lappend port_rows [list $instance $class $direction $port $delay $figure $note $inside $outside $pin $setup $hold]
  }
}

foreach key [lsort [array names untimed]] {
  lassign [split $key ,] instance class
  set ports $untimed($key)
  lappend failures "$instance: [llength $ports] $class ports with a budget but no timed path ([lindex $ports 0] first)"
}

# Worst cases of each class, direction and context
set keys {}
foreach class $class_order {
  foreach direction {input output} {
    foreach row $port_rows {
      lassign $row instance row_class row_direction port delay figure note inside outside pin setup hold
      if {$row_class ne $class || $row_direction ne $direction} continue
      set key $class,$direction
      if {$key ni $keys} {
        lappend keys $key
        set budgets($key) {}
        set notes($key) {}
      }
      if {$delay ne ""} {
        lappend budgets($key) $delay
      }
      if {$note ne ""} {
        lappend notes($key) $note
      }
      foreach {name value} [list setup $setup hold $hold] {
        if {$value ne "" && (![info exists slack_worst($key,$instance,$name)] || $value < [lindex $slack_worst($key,$instance,$name) 0])} {
          set slack_worst($key,$instance,$name) [list $value $port]
        }
      }
      if {$figure eq ""} continue
      set margin [expr {$delay - $figure}]
      if {![info exists worst($key,$instance)] || $margin < [lindex $worst($key,$instance) 1]} {
        set worst($key,$instance) [list $figure $margin $port $pin $delay]
      }
    }
  }
}

# Worst paths through the worst port of each class and context
set stream [open $out/port_paths.rpt w]
close $stream
foreach key $keys {
  foreach instance $instances {
    if {![info exists worst($key,$instance)]} continue
    report_checks -through [lindex $worst($key,$instance) 3] -path_delay max -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 >> $out/port_paths.rpt
  }
}

# Port registers
# The slice's registers right behind each port class, and the top's at the
# other end. Ports of the top at the other end are counted apart.
proc register_set {pins direction} {
  if {![llength $pins]} {
    return [list {} 0]
  }
  if {$direction eq "fanout"} {
    set ends [get_fanout -from $pins -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $pins -startpoints_only -flat]
  }
  set registers {}
  set top_ports 0
  foreach end $ends {
    if {[$end is_top_level_port]} {
      incr top_ports
      continue
    }
    set owner [get_full_name [$end instance]]
    if {[dict exists $::clock_pin_of $owner]} {
      dict set registers [dict get $::clock_pin_of $owner] 1
    }
  }
  return [list [dict keys $registers] $top_ports]
}

set clock_rows {}
foreach key $keys {
  lassign [split $key ,] class direction
  foreach instance $instances {
    set inside {}
    set outside {}
    foreach row $port_rows {
      if {[lindex $row 0] ne $instance || [lindex $row 1] ne $class || [lindex $row 2] ne $direction} continue
      lappend inside {*}[lindex $row 7]
      lappend outside {*}[lindex $row 8]
    }
    if {$direction eq "input"} {
      lassign [register_set $inside fanout] slice_registers
      lassign [register_set $outside fanin] top_registers top_ports
    } else {
      lassign [register_set $inside fanin] slice_registers
      lassign [register_set $outside fanout] top_registers top_ports
    }
    set slice_registers [lsearch -all -inline -glob $slice_registers $instance/*]
    set top_registers [lsearch -all -inline -glob -not $top_registers $instance/*]
    set slice_times [lmap name $slice_registers {expr {[dict exists $register_times $name] ? [dict get $register_times $name] : [continue]}}]
    set top_times [lmap name $top_registers {expr {[dict exists $register_times $name] ? [dict get $register_times $name] : [continue]}}]
    set other [expr {[llength $slice_registers] + [llength $top_registers] - [llength $slice_times] - [llength $top_times]}]
    lappend clock_rows [list $class $direction $instance [summary $slice_times] [summary $top_times] $top_ports $other]
  }
}

# Port report
set stream [open $out/ports.rpt w]
puts $stream [format "%-9s %-9s %-7s %-18s %7s %8s %8s %8s %8s  %s" instance class dir port budget figure margin setup hold note]
foreach row $port_rows {
  lassign $row instance class direction port delay figure note inside outside pin setup hold
  set margin [expr {$figure eq "" ? "" : $delay - $figure}]
  puts $stream [format "%-9s %-9s %-7s %-18s %7s %8s %8s %8s %8s  %s" $instance $class $direction $port \
    [ps $delay] [ps $figure] [ps $margin] [ps $setup] [ps $hold] $note]
}
puts $stream "\nSlice ports without a budget in $slice_sdc: [join $unbudgeted {, }]"
close $stream

# Clock report
set stream [open $out/clock.rpt w]
puts $stream "Rising core_clk arrival at register clock pins, ps (min early, max late, mean of midpoints)"
puts $stream ""
puts $stream [format "%-9s %6s %8s %8s %8s" level flops min max mean]
set every {}
foreach level [concat wbuf $instances] {
  lappend every {*}[dict get $level_times $level]
  lassign [summary [dict get $level_times $level]] count low high mean
  puts $stream [format "%-9s %6d %8.1f %8.1f %8.1f" $level $count $low $high $mean]
}
lassign [summary $every] count low high mean
puts $stream [format "%-9s %6d %8.1f %8.1f %8.1f" all $count $low $high $mean]
puts $stream ""
puts $stream "Port registers: the slice's behind each class, the top's at the other end, top ports at the"
puts $stream "other end, registers on another clock, and the top's mean less the slice's"
puts $stream [format "%-9s %-6s %-9s %5s %8s %8s %8s   %5s %8s %8s %8s %6s %6s %8s" class dir instance \
  slice min max mean top min max mean ports other skew]
foreach row $clock_rows {
  lassign $row class direction instance slice_summary top_summary top_ports other
  lassign $slice_summary slice_count slice_low slice_high slice_mean
  lassign $top_summary top_count top_low top_high top_mean
  set skew [expr {$slice_mean ne "" && $top_mean ne "" ? $top_mean - $slice_mean : ""}]
  puts $stream [format "%-9s %-6s %-9s %5s %8s %8s %8s   %5s %8s %8s %8s %6s %6s %8s" $class $direction $instance \
    [expr {$slice_count eq "" ? 0 : $slice_count}] [ps $slice_low] [ps $slice_high] [ps $slice_mean] \
    [expr {$top_count eq "" ? 0 : $top_count}] [ps $top_low] [ps $top_high] [ps $top_mean] $top_ports $other [ps $skew]]
}
close $stream

# Abstract against flat
# Slack on the slice's abstract beside the flat slack, port by port. A
# positive difference means that the abstract is the more optimistic.
set abstract_rows {}
set abstract_table $out/abstract/slacks.tsv
if {$abstract_failed} {
  set abstract_note "not compared: the abstract session failed"
} elseif {![file readable $abstract_table]} {
  lappend failures "the abstract session wrote no $abstract_table"
  set abstract_note "not compared: no table from the abstract session"
} else {
  set abstract_note ""
  set abstract_ports {}
  set abstract_references {}
  set stream [open $abstract_table]
  foreach line [split [string trimright [read $stream] \n] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      reference { dict set abstract_references [lindex $fields 1] [lrange $fields 2 end] }
      worst { lassign [lrange $fields 1 end] abstract_setup abstract_hold }
      endpoints { lassign [lrange $fields 2 end] abstract_top_setup abstract_top_hold }
      port { dict set abstract_ports [lindex $fields 1],[lindex $fields 2] [lrange $fields 3 end] }
      default { error "flat_timing: unparsed line of $abstract_table: $line" }
    }
  }
  close $stream
  if {![info exists abstract_setup] || ![info exists abstract_top_setup] || ![dict size $abstract_ports]} {
    error "flat_timing: $abstract_table lacks its worst slacks or its ports"
  }
  foreach row $port_rows {
    lassign $row instance class direction port delay figure note inside outside pin setup hold
    if {![dict exists $abstract_ports $instance,$port]} {
      error "flat_timing: $instance/$port is missing from $abstract_table"
    }
    lassign [dict get $abstract_ports $instance,$port] abstract_direction view_setup view_hold
    set view_setup [string map {- {}} $view_setup]
    set view_hold [string map {- {}} $view_hold]
    set entry [list $instance $class $direction $port $setup $view_setup $hold $view_hold]
    foreach {name flat_value view_value} [list setup $setup $view_setup hold $hold $view_hold] {
      set key $class,$direction,$instance,$name
      if {$flat_value eq "" && $view_value eq ""} continue
      if {$flat_value eq "" || $view_value eq ""} {
        incr one_sided($key)
        continue
      }
      set difference [expr {$view_value - $flat_value}]
      incr compared($key)
      if {![info exists apart($key)]} {
        set apart($key) 0
      }
      if {abs($difference) > $tolerance} {
        incr apart($key)
      }
      set flat_worst($key) [lesser $flat_value [expr {[info exists flat_worst($key)] ? $flat_worst($key) : ""}]]
      set view_worst($key) [lesser $view_value [expr {[info exists view_worst($key)] ? $view_worst($key) : ""}]]
      if {![info exists largest($key)] || abs($difference) > abs([lindex $largest($key) 0])} {
        set largest($key) [list $difference $port]
      }
    }
    lappend abstract_rows $entry
  }
}

set stream [open $out/abstract.rpt w]
puts $stream "Boundary slack of the slices on their abstract ($slice_lib) and flat, corner $corner, mode $mode, ps"
puts $stream "Abstract less flat: a positive difference is the abstract's optimism. Ports apart differ by more than $tolerance ps."
puts $stream ""
if {$abstract_note ne ""} {
  puts $stream $abstract_note
} else {
  puts $stream [format "%-28s %10s %10s" "" flat abstract]
  puts $stream [format "%-28s %10s %10s" "worst setup" [ps $setup_slack] $abstract_setup]
  puts $stream [format "%-28s %10s %10s" "worst hold" [ps $hold_slack] $abstract_hold]
  puts $stream [format "%-28s %10s %10s" "worst setup, top endpoints" [ps [dict get $endpoint_slack wbuf max]] $abstract_top_setup]
  puts $stream [format "%-28s %10s %10s" "worst hold, top endpoints" [ps [dict get $endpoint_slack wbuf min]] $abstract_top_hold]
  dict for {clock reference} $references {
    lassign $reference name midpoint mean count
    puts $stream "Reference of $clock, flat: $name ([format %.1f $midpoint] ps, mean of $count flops [format %.1f $mean] ps)"
    if {[dict exists $abstract_references $clock]} {
      lassign [dict get $abstract_references $clock] name midpoint mean count
      puts $stream "Reference of $clock, abstract: $name ([format %.1f $midpoint] ps, mean of $count flops [format %.1f $mean] ps)"
    }
  }
  puts $stream ""
  puts $stream [format "%-9s %-6s %-9s %-5s %8s %8s %8s %9s  %s" class dir context check flat abstract diff apart "largest difference"]
  foreach class $class_order {
    foreach direction {input output} {
      foreach instance $instances {
        foreach name {setup hold} {
          set key $class,$direction,$instance,$name
          if {[info exists compared($key)]} {
            puts $stream [format "%-9s %-6s %-9s %-5s %8.1f %8.1f %8.1f %9s  %+.1f at %s" $class $direction $instance $name \
              $flat_worst($key) $view_worst($key) [expr {$view_worst($key) - $flat_worst($key)}] "$apart($key)/$compared($key)" {*}$largest($key)]
          }
          if {[info exists one_sided($key)]} {
            puts $stream [format "%-9s %-6s %-9s %-5s %8s %8s %8s %9s  %s" $class $direction $instance $name - - - - \
              "$one_sided($key) ports timed on one side only"]
          }
        }
      }
    }
  }
  puts $stream ""
  puts $stream "Ports apart"
  puts $stream [format "%-9s %-9s %-6s %-18s %8s %8s %8s   %8s %8s %8s" context class dir port setup abstract diff hold abstract diff]
  foreach entry $abstract_rows {
    lassign $entry instance class direction port setup view_setup hold view_hold
    set setup_difference [expr {$setup ne "" && $view_setup ne "" ? $view_setup - $setup : ""}]
    set hold_difference [expr {$hold ne "" && $view_hold ne "" ? $view_hold - $hold : ""}]
    if {($setup_difference eq "" || abs($setup_difference) <= $tolerance) && ($hold_difference eq "" || abs($hold_difference) <= $tolerance)} continue
    puts $stream [format "%-9s %-9s %-6s %-18s %8s %8s %8s   %8s %8s %8s" $instance $class $direction $port \
      [ps $setup] [ps $view_setup] [ps $setup_difference] [ps $hold] [ps $view_hold] [ps $hold_difference]]
  }
}
close $stream

# Summary
set stream [open $out/summary.txt w]
puts $stream "wbuf flat timing, corner $corner, mode $mode"
puts $stream "Top: $top_netlist, $top_spef, $top_sdc"
puts $stream "Slice: $slice_netlist, $slice_spef (read into [join $instances {, }]), budgets from $slice_sdc"
dict for {clock reference} $references {
  lassign $reference name midpoint mean count
  puts $stream "Top port delays on $clock count from $name at [format %.1f $midpoint] ps, nearest the mean of the top's $count flops ([format %.1f $mean] ps)"
}
puts $stream ""
puts $stream "Exceptions of this analysis: $exception_note"
puts $stream "Worst setup slack $setup_slack ps, TNS $setup_tns ps"
puts $stream "Worst hold slack $hold_slack ps"
puts $stream "Unannotated drivers with a load [llength $loaded], partially annotated $partial_count (limit $unannotated_limit), without a load [llength $dangling]"
puts $stream ""

puts $stream "Worst slack per context, ps: through the slice's inputs, through its outputs, and at its own endpoints"
puts $stream [format "%-9s %10s %10s %10s %10s %10s %10s" context "in setup" "in hold" "out setup" "out hold" "own setup" "own hold"]
set context_slack {}
foreach level [concat $instances wbuf] {
  set cells {}
  foreach direction {input output} {
    foreach name {setup hold} {
      set value ""
      if {$level ne "wbuf"} {
        foreach class $class_order {
          if {[info exists slack_worst($class,$direction,$level,$name)]} {
            set value [lesser $value [lindex $slack_worst($class,$direction,$level,$name) 0]]
          }
        }
      }
      lappend cells [ps $value]
      dict set context_slack $level $name [lesser $value [expr {[dict exists $context_slack $level $name] ? [dict get $context_slack $level $name] : ""}]]
    }
  }
  foreach side {max min} name {setup hold} {
    set value [expr {[dict exists $endpoint_slack $level $side] ? [dict get $endpoint_slack $level $side] : ""}]
    lappend cells [ps $value]
    dict set context_slack $level $name [lesser $value [dict get $context_slack $level $name]]
  }
  puts $stream [format "%-9s %10s %10s %10s %10s %10s %10s" $level {*}$cells]
}
foreach name {setup hold} {
  set least ""
  foreach instance $instances {
    set value [dict get $context_slack $instance $name]
    if {$value ne "" && ($least eq "" || $value < [lindex $least 1])} {
      set least [list $instance $value]
    }
  }
  if {$least ne ""} {
    puts $stream "Worst context for $name: [lindex $least 0], [format %.1f [lindex $least 1]] ps"
  }
}
puts $stream ""

puts $stream "Worst port figure (margin) per class and context, ps"
puts $stream [format "%-9s %-6s %9s  %-16s %-16s %-16s %-16s %s" class dir budget {*}$instances worst]
set worst_context ""
foreach key $keys {
  lassign [split $key ,] class direction
  set values [lsort -unique -real $budgets($key)]
  if {[llength $values] > 1} {
    set budget_text [lindex $values 0]-[lindex $values end]
  } elseif {[llength $values]} {
    set budget_text $values
  } else {
    set budget_text -
  }
  set cells {}
  set class_worst ""
  foreach instance $instances {
    if {![info exists worst($key,$instance)]} {
      lappend cells -
      continue
    }
    lassign $worst($key,$instance) figure margin port pin delay
    lappend cells [format "%.1f (%.1f)" $figure $margin]
    if {$margin < 0} {
      lappend failures "$instance/$port ($class) is [format %.1f [expr {-$margin}]] ps over its $delay ps budget"
    }
    if {$class_worst eq "" || $margin < [lindex $class_worst 1]} {
      set class_worst [list $instance $margin $class $port]
    }
  }
  if {$class_worst eq ""} {
    puts $stream [format "%-9s %-6s %9s  %-16s %-16s %-16s %-16s %s" $class $direction $budget_text {*}$cells [join [lsort -unique $notes($key)] {, }]]
    continue
  }
  puts $stream [format "%-9s %-6s %9s  %-16s %-16s %-16s %-16s %s" $class $direction $budget_text {*}$cells [lindex $class_worst 0]]
  if {$worst_context eq "" || [lindex $class_worst 1] < [lindex $worst_context 1]} {
    set worst_context $class_worst
  }
}
puts $stream ""
if {$worst_context ne ""} {
  lassign $worst_context instance margin class port
  puts $stream "Worst context for the budgets: $instance, $class at $port with [format %.1f $margin] ps left"
}
puts $stream "Ports without a budget: [join $unbudgeted {, }]"
puts $stream ""

puts $stream "Worst setup (hold) slack through the ports of each class and context, ps"
puts $stream [format "%-9s %-6s %-16s %-16s %-16s %-16s %s" class dir {*}$instances "worst hold"]
foreach key $keys {
  lassign [split $key ,] class direction
  set cells {}
  set class_worst ""
  foreach instance $instances {
    set setup [expr {[info exists slack_worst($key,$instance,setup)] ? [lindex $slack_worst($key,$instance,setup) 0] : ""}]
    set hold [expr {[info exists slack_worst($key,$instance,hold)] ? [lindex $slack_worst($key,$instance,hold) 0] : ""}]
    lappend cells "[ps $setup] ([ps $hold])"
    foreach name {setup hold} value [list $setup $hold] {
      if {$value ne "" && $value < 0} {
        lappend failures "$instance/[lindex $slack_worst($key,$instance,$name) 1] ($class): $name slack [ps $value] ps through the port"
      }
    }
    if {$hold ne "" && ($class_worst eq "" || $hold < [lindex $class_worst 1])} {
      set class_worst [list $instance $hold [lindex $slack_worst($key,$instance,hold) 1]]
    }
  }
  set last [expr {$class_worst eq "" ? "-" : "[lindex $class_worst 0] at [lindex $class_worst 2]"}]
  puts $stream [format "%-9s %-6s %-16s %-16s %-16s %-16s %s" $class $direction {*}$cells $last]
}
puts $stream ""

puts $stream "Clock arrival at the slices' flops against the top's reference, ps"
if {[dict exists $references core_clk]} {
  set reference [lindex [dict get $references core_clk] 1]
  set cells {}
  set farthest ""
  foreach instance $instances {
    set offset [expr {[dict get $level_mean $instance] - $reference}]
    lappend cells [format %.1f $offset]
    if {$farthest eq "" || abs($offset) > abs([lindex $farthest 1])} {
      set farthest [list $instance $offset]
    }
  }
  puts $stream [format "%-9s %-6s %9s  %-16s %-16s %-16s %-16s %s" clock input - {*}$cells [lindex $farthest 0]]
}
puts $stream ""

puts $stream "Clock arrival at the port registers, ps (slice side against the top side; clock.rpt has min and max)"
puts $stream "A class can end partly at top registers and partly at the top's pins, which are counted apart."
puts $stream [format "%-9s %-6s %-9s %10s %10s %8s %9s" class dir instance slice top skew "top pins"]
foreach row $clock_rows {
  lassign $row class direction instance slice_summary top_summary top_ports
  set slice_mean [lindex $slice_summary 3]
  set top_mean [lindex $top_summary 3]
  set skew [expr {$slice_mean ne "" && $top_mean ne "" ? $top_mean - $slice_mean : ""}]
  puts $stream [format "%-9s %-6s %-9s %10s %10s %8s %9d" $class $direction $instance [ps $slice_mean] [ps $top_mean] [ps $skew] $top_ports]
}
puts $stream ""
puts $stream "The abstract against flat timing is in abstract.rpt[expr {$abstract_note eq "" ? "" : " ($abstract_note)"}]."
puts $stream ""
if {[llength $failures]} {
  puts $stream "FAIL"
  foreach failure $failures {
    puts $stream "  $failure"
  }
} else {
  puts $stream "PASS"
}
close $stream

set stream [open $out/summary.txt]
puts [read $stream]
close $stream
if {[llength $failures]} {
  exit 1
}
