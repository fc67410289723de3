# Flat timing of wbuf and its four slices with extracted parasitics, one corner per session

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
if {$corner ni {slow fast}} {
  error "flat_timing: CORNER must be slow or fast, not $corner"
}
if {$mode ne "func"} {
  error "flat_timing: only MODE=func is timed flat, not $mode"
}

set top_netlist [setting FLAT_TOP_NETLIST build/wbuf/6_final.v]
set top_spef [setting FLAT_TOP_SPEF build/wbuf/6_final.spef]
set top_sdc [setting FLAT_TOP_SDC flow/wbuf/wbuf.sdc]
set slice_netlist [setting FLAT_SLICE_NETLIST build/wbuf_slice/6_final.v]
set slice_spef [setting FLAT_SLICE_SPEF build/wbuf_slice/6_final.spef]
set slice_sdc [setting FLAT_SLICE_SDC flow/wbuf_slice/wbuf_slice.sdc]
set out [setting FLAT_OUT build/flat_timing/$corner]
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 10]
set instances {u_slice0 u_slice1 u_slice2 u_slice3}
set macros {fakeram_256x64 fakeram7_64x256 fakeram7_64x28 fakeram7_256x32}

foreach path [list $top_netlist $top_spef $top_sdc $slice_netlist $slice_spef $slice_sdc] {
  if {![file readable $path]} {
    error "flat_timing: can't read $path"
  }
}
file mkdir $out
set failures {}

# Liberty and netlists
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}
source flow/common/libraries.tcl
read_asap7_liberty $corner $macros
read_verilog $top_netlist
read_verilog $slice_netlist
link_design -no_black_boxes wbuf
foreach instance $instances {
  set cell [get_cells $instance]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    error "flat_timing: $instance is not a wbuf_slice module of $slice_netlist"
  }
}

with_output_to_variable units { report_units }
if {![regexp {time 1ps} $units]} {
  error "flat_timing: the session's time unit is not 1ps:\n$units"
}

# Parasitics
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $slice_spef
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

# Constraints
# The top's SDC gives 10% only to its own two SRAM types. The slice's SDC
# gives it to every fakeram, so the slice's SRAMs get it here as well.
# Note that the slices are no macros in this session, so the mean clock
# arrival behind the top's port delays covers their flops too.
set ::clock_tree_built 1
read_sdc $top_sdc
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend failures "clock [get_name $clock] is not propagated"
  }
}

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
if {$setup_slack < 0} {
  lappend failures "setup slack $setup_slack ps"
}
if {$hold_slack < 0} {
  lappend failures "hold slack $hold_slack ps"
}

# Slice budgets
# The slice's SDC is read by a small interpreter that knows only the
# commands that SDC uses, so a change there stops the run instead of
# leaving a port out.
set sdc_ports {}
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

proc sdc_create_clock {args} {
  set name [lindex $args [lsearch -exact $args -name]+1]
  set period [lindex $args [lsearch -exact $args -period]+1]
  if {$name eq "" || ![string is double -strict $period]} {
    error "create_clock $args in the slice SDC is not read"
  }
  dict set ::sdc_periods $name $period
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
    error "the slice SDC sets an $direction delay on '$token', which is not a get_ports list"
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
interp alias $reader all_inputs {} list all_inputs
interp alias $reader all_outputs {} list all_outputs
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

# A group takes the name of the SDC variable that holds its ports
set group_names {}
foreach name [$reader eval {info globals}] {
  if {[$reader eval [list array exists ::$name]]} continue
  set value [$reader eval [list set ::$name]]
  if {[dict exists $sdc_ports $value]} {
    dict set group_names $value $name
  }
}
interp delete $reader

proc port_budget {port direction} {
  set found {}
  set index 0
  foreach entry $::sdc_delays {
    lassign $entry side clock delay token
    incr index
    if {$side ne $direction} continue
    foreach pattern [dict get $::sdc_ports $token] {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
        set name [expr {[dict exists $::group_names $token] ? [dict get $::group_names $token] : $pattern}]
        set found [list $name $clock $delay $index]
      }
    }
  }
  return $found
}

# Clock arrivals
# Early and late arrival of the rising edge at every register clock pin,
# and the register behind each instance name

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

sta::find_requireds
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
  dict set register_cell $name [[[$pin instance] cell] name]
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
  set level wbuf
  foreach instance $instances {
    if {[string match $instance/* $name]} {
      set level $instance
    }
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
# from its pin to its port buffer counts on the outside in both.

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
set group_order {}
foreach instance $instances {
  set pins {}
  set iterator [[get_cells $instance] pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    dict set pins [$pin port_name] $pin
  }
  $iterator finish

  foreach port [lsort -dictionary [dict keys $pins]] {
    set pin [dict get $pins $port]
    set direction [get_property $pin direction]
    set budget [port_budget $port $direction]
    if {![llength $budget]} {
      if {$instance eq [lindex $instances 0]} {
        lappend unbudgeted "$port ($direction)"
      }
      continue
    }
    lassign $budget group clock delay order
    dict set group_order $group $order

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
    } else {
      set inside [lmap other $inside {expr {[$other is_driver] ? $other : [continue]}}]
      set outside [lmap other $outside {expr {[$other is_load] ? $other : [continue]}}]
    }

    set figure {}
    set note {}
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
    if {$figure eq ""} {
      set values [lsort -unique [lmap other $inside {sta::pin_sim_logic_value $other}]]
      if {[llength $inside] && [llength $values] == 1 && $values in {0 1}} {
        set note "held at $values"
      } else {
        set note untimed
        lappend failures "$instance/$port has a budget but no timed path"
      }
    }
    lappend port_rows [list $instance $group $direction $port $delay $figure $note $inside $outside $pin]
  }
}

# Group worst cases, in the order of the slice SDC
set groups {}
foreach {group order} [lsort -stride 2 -index 1 -integer $group_order] {
  dict set groups $group {}
}
foreach row $port_rows {
  lassign $row instance group direction port delay figure note inside outside pin
  dict set groups $group [list $direction $delay]
  if {$figure eq ""} continue
  set margin [expr {$delay - $figure}]
  set key $group,$instance
  if {![info exists worst($key)] || $margin < [lindex $worst($key) 1]} {
    set worst($key) [list $figure $margin $port $pin]
  }
}

# Worst paths through the worst port of each group and context
set stream [open $out/port_paths.rpt w]
close $stream
dict for {group details} $groups {
  foreach instance $instances {
    if {![info exists worst($group,$instance)]} continue
    report_checks -through [lindex $worst($group,$instance) 3] -path_delay max -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 >> $out/port_paths.rpt
  }
}

# Port registers
# The slice's registers right behind each port group, and the top's at the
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
dict for {group details} $groups {
  lassign $details direction
  foreach instance $instances {
    set inside {}
    set outside {}
    foreach row $port_rows {
      if {[lindex $row 0] ne $instance || [lindex $row 1] ne $group} continue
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
    lappend clock_rows [list $group $instance [summary $slice_times] [summary $top_times] $top_ports $other]
  }
}

# Reports
proc ps {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.1f $value]
}

set stream [open $out/ports.rpt w]
puts $stream [format "%-9s %-12s %-7s %-18s %7s %8s %8s  %s" instance group dir port budget figure margin note]
foreach row $port_rows {
  lassign $row instance group direction port delay figure note
  set margin [expr {$figure eq "" ? "" : $delay - $figure}]
  puts $stream [format "%-9s %-12s %-7s %-18s %7s %8s %8s  %s" $instance $group $direction $port \
    [ps $delay] [ps $figure] [ps $margin] $note]
}
puts $stream "\nSlice ports without a budget in $slice_sdc: [join $unbudgeted {, }]"
close $stream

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
puts $stream "Port registers: the slice's behind each group, the top's at the other end, top ports at the"
puts $stream "other end, registers on another clock, and the top's mean less the slice's"
puts $stream [format "%-12s %-9s %5s %8s %8s %8s   %5s %8s %8s %8s %6s %6s %8s" group instance \
  slice min max mean top min max mean ports other skew]
foreach row $clock_rows {
  lassign $row group instance slice_summary top_summary top_ports other
  lassign $slice_summary slice_count slice_low slice_high slice_mean
  lassign $top_summary top_count top_low top_high top_mean
  set skew [expr {$slice_mean ne "" && $top_mean ne "" ? $top_mean - $slice_mean : ""}]
  puts $stream [format "%-12s %-9s %5s %8s %8s %8s   %5s %8s %8s %8s %6s %6s %8s" $group $instance \
    [expr {$slice_count eq "" ? 0 : $slice_count}] [ps $slice_low] [ps $slice_high] [ps $slice_mean] \
    [expr {$top_count eq "" ? 0 : $top_count}] [ps $top_low] [ps $top_high] [ps $top_mean] $top_ports $other [ps $skew]]
}
close $stream

# Summary
set worst_context ""
set stream [open $out/summary.txt w]
puts $stream "wbuf flat timing, corner $corner, mode $mode"
puts $stream "Top: $top_netlist, $top_spef, $top_sdc"
puts $stream "Slice: $slice_netlist, $slice_spef (read into [join $instances {, }]), budgets from $slice_sdc"
puts $stream ""
puts $stream "Worst setup slack $setup_slack ps, TNS $setup_tns ps"
puts $stream "Worst hold slack $hold_slack ps"
puts $stream "Unannotated drivers with a load [llength $loaded], partially annotated $partial_count (limit $unannotated_limit), without a load [llength $dangling]"
puts $stream ""
puts $stream "Worst port figure (margin) per group and context, ps"
puts $stream [format "%-12s %-6s %6s  %-16s %-16s %-16s %-16s %s" group dir budget {*}$instances worst]
dict for {group details} $groups {
  lassign $details direction delay
  set cells {}
  set group_worst ""
  foreach instance $instances {
    if {![info exists worst($group,$instance)]} {
      lappend cells -
      continue
    }
    lassign $worst($group,$instance) figure margin port
    lappend cells [format "%.1f (%.1f)" $figure $margin]
    if {$group_worst eq "" || $margin < [lindex $group_worst 1]} {
      set group_worst [list $instance $margin $group $port]
    }
    if {$margin < 0} {
      lappend failures "$instance/$port ($group) is [format %.1f [expr {-$margin}]] ps over its $delay ps budget"
    }
  }
  if {$group_worst eq ""} {
    set notes [lsort -unique [lmap row $port_rows {expr {[lindex $row 1] eq $group ? [lindex $row 6] : [continue]}}]]
    puts $stream [format "%-12s %-6s %6s  %-16s %-16s %-16s %-16s %s" $group $direction $delay {*}$cells [join $notes {, }]]
    continue
  }
  puts $stream [format "%-12s %-6s %6s  %-16s %-16s %-16s %-16s %s" $group $direction $delay {*}$cells [lindex $group_worst 0]]
  if {$worst_context eq "" || [lindex $group_worst 1] < [lindex $worst_context 1]} {
    set worst_context $group_worst
  }
}
puts $stream ""
set context_margins {}
foreach instance $instances {
  set margins {}
  dict for {group details} $groups {
    if {[info exists worst($group,$instance)]} {
      lappend margins [lindex $worst($group,$instance) 1]
    }
  }
  if {[llength $margins]} {
    lappend context_margins "$instance [format %.1f [tcl::mathfunc::min {*}$margins]]"
  }
}
puts $stream "Least margin per context, ps: [join $context_margins {, }]"
if {$worst_context ne ""} {
  lassign $worst_context instance margin group port
  puts $stream "Worst context: $instance, $group at $port with [format %.1f $margin] ps left"
}
puts $stream "Ports without a budget: [join $unbudgeted {, }]"
puts $stream "The -min budgets are not compared port by port. The flat hold slack above covers them."
puts $stream ""
puts $stream "Clock arrival at the port registers, ps (slice side against the top side; clock.rpt has min and max)"
puts $stream [format "%-12s %-9s %10s %10s %8s" group instance slice top skew]
foreach row $clock_rows {
  lassign $row group instance slice_summary top_summary top_ports
  set slice_mean [lindex $slice_summary 3]
  set top_mean [lindex $top_summary 3]
  set skew [expr {$slice_mean ne "" && $top_mean ne "" ? $top_mean - $slice_mean : ""}]
  set top_text [expr {$top_mean eq "" && $top_ports ? "ports" : [ps $top_mean]}]
  puts $stream [format "%-12s %-9s %10s %10s %8s" $group $instance [ps $slice_mean] $top_text [ps $skew]]
}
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
