# wbuf_slice Vt swaps after the slew chains
source flow/wbuf_slice/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_asap7_liberty slow $macro_masters
read_db $build/5_eco_slew.odb
set ::clock_tree_built 1
read_sdc_checked flow/wbuf_slice/wbuf_slice.sdc
read_spef $build/5_eco_slew.spef

# The slew chains go in after the last setup repair, and a chain of RVT
# buffers on a long SRAM address net can cost more than the margin (-30.1 ps
# on the release checkout's slice). As in eco_vt.tcl, each round moves the
# cells of the worst failing path to SLVT, which keeps every footprint and
# needs no new routing. Cells behind an input or ahead of an output stay as
# they are, and so do registers, whose clock pins load the tree, so that the
# abstract, which the top was closed against, does not change.
set block [ord::get_db_block]
set sequential {^(DFF|SDF|DHL|DLL|ICG|fakeram)}
set boundary {}

# Input cones, forward to the first register
set nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ne "core_clk"} {
    lappend nets [$bterm getNet]
  }
}
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $boundary [$inst getName]]} continue
      dict set boundary [$inst getName] 1
      if {[regexp $sequential [[$inst getMaster] getName]]} continue
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend next [$pin getNet]
        }
      }
    }
  }
  set nets $next
}

# Output cones, back to the last register, with every load on their nets
set nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend nets [$bterm getNet]
  }
}
set seen {}
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal]} {
        dict set boundary [$inst getName] 1
        continue
      }
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      dict set boundary [$inst getName] 1
      if {[regexp $sequential [[$inst getMaster] getName]]} continue
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend next [$pin getNet]
        }
      }
    }
  }
  set nets $next
}
puts "ECO: [dict size $boundary] cells on port paths are left alone"
set swapped 0
for {set round 0} {$round < 40 && [sta::worst_slack_cmd max] < 0} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  set changed 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {$cell eq "" || [dict exists $boundary [get_full_name $cell]]} continue
    set master [get_property $cell ref_name]
    if {[regexp $sequential $master]} continue
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} continue
    if {[get_lib_cells */$faster] eq ""} continue
    replace_cell $cell $faster
    incr changed
  }
  puts [format "ECO: round %d, %d cells to SLVT, worst setup %.1f ps" $round $changed \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  incr swapped $changed
  if {$changed == 0} break
}
puts "ECO: $swapped cells swapped to SLVT"

report_stage_timing $build/5_eco_setup_timing.rpt
write_db $build/5_eco_setup.odb
