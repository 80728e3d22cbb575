source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_stage 4_cts
source [file join $design_dir place.tcl]
source [file join $design_dir route.tcl]
set block [ord::get_db_block]

set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_bottom_layer-$route_top_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# clock trunks
# The tree was built without a rule, which repair after it needs. Nets
# between clock buffers get double spacing here. The leaf nets keep the
# default rule because they reach thousands of M1 pins. A doubled width is in
# no layer's width table, and on route-2 the trunks drew more than a third of
# the router's listed violations.
create_ndr -name clock_trunk -spacing {*2}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|ICG)} [master_of [$iterm getInst]]]} {
      set trunk 0
      break
    }
  }
  if {$trunk} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "global route: $trunks clock trunk nets on the double rule"

proc save_congestion_images {stage} {
  global report_dir
  if {[catch {
    save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
      [file join $report_dir $stage.png]
    save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
      -display_option {{Heat Maps/Routing Congestion} true} [file join $report_dir ${stage}_congestion.png]
  } message]} {
    puts "no images: $message"
  }
}

# clock sinks
# The clock pins of registers, in the database, each with its timer pin.
# Macros and clock gates are left out.
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [regexp {^ICG} [master_of $inst]]} {
      continue
    }
    lappend sinks $iterm $pin
  }
  return $sinks
}

# The clock buffers on a clock net that drive a net of their own, and that
# net for each.
proc clock_buffer_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^BUF} [master_of [$iterm getInst]]]} {
      continue
    }
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [[$out getNet] getITerms]] > 1} {
        lappend children [$out getNet]
      }
    }
  }
  return $children
}

# The nets below a trunk net that drive no clock buffer of their own.
proc leaf_nets_below {net} {
  set leaves {}
  set front [clock_buffer_children $net]
  for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach child $front {
      set below [clock_buffer_children $child]
      if {[llength $below] == 0} {
        lappend leaves $child
      } else {
        lappend next {*}$below
      }
    }
    set front $next
  }
  return $leaves
}

# The tree builder hung u_gate.u_drain.tc_drain_ack's register on a trunk net
# (a BUFx16f to seven more clock buffers), and its clock pin read 73.5 ps of
# slew at sign-off's typical corner (eco-6), more than any leaf's. A net with
# fewer register pins than clock buffers that drive nets of their own is a
# trunk: its registers go to the leaf net below it whose driver is nearest.
proc move_registers_off_trunks {} {
  set sinks [dict create]
  foreach {iterm pin} [clock_sinks] {
    dict set sinks $iterm 1
  }
  set moves {}
  foreach iterm [dict keys $sinks] {
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set children [llength [clock_buffer_children $net]]
    if {$children == 0} {
      continue
    }
    set registers 0
    foreach load [$net getITerms] {
      if {[dict exists $sinks $load]} {
        incr registers
      }
    }
    if {$registers >= $children} {
      continue
    }
    lassign [inst_centre $inst] x y
    set best ""
    foreach leaf [leaf_nets_below $net] {
      lassign [inst_centre [[driver_of $leaf] getInst]] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      fail "global route: [$inst getName] hangs on the trunk net [$net getName], which has no leaf net below it"
    }
    lappend moves $iterm $net $best $best_distance
  }
  foreach {iterm net leaf distance} $moves {
    $iterm disconnect
    $iterm connect $leaf
    puts [format "global route: %s moved from trunk net %s to leaf net %s, %.1f um from its driver" \
      [[$iterm getInst] getName] [$net getName] [$leaf getName] $distance]
  }
  return [expr {[llength $moves] / 4}]
}

# Clock gates whose registers' clock pins read more slew than the limit take
# the ladder's last size. Route-7's two gates that broke sign-off's limit
# (ICGx2 to 2 registers, ICGx3 to 8) read 96.5 and 88.1 ps on its saved
# global route.
proc upsize_slow_clock_gates {limit_ps ladder} {
  set gates [dict create]
  foreach {iterm pin} [clock_sinks] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit_ps} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    set gate [$driver getInst]
    set master [master_of $gate]
    if {[lsearch -exact $ladder $master] < 0} {
      puts [format "global route: %s reads %.1f ps of clock slew, driven by %s (%s), which is no clock gate" \
        [[$iterm getInst] getName] $slew [$gate getName] $master]
      continue
    }
    dict set gates [$gate getName] $master
  }
  set top [lindex $ladder end]
  set upsized 0
  set largest 0
  dict for {name master} $gates {
    if {$master eq $top} {
      incr largest
      continue
    }
    replace_cell [get_cells $name] $top
    puts "global route: clock gate $name from $master to $top"
    incr upsized
  }
  puts "global route: $largest clock gates over the limit are $top already, the largest allowed"
  return $upsized
}

# The five register clock pins of most slew at either corner.
proc report_clock_sink_slews {when} {
  set worst {}
  foreach pin [all_registers -clock_pins] {
    lappend worst [list [get_property $pin slew_max] [get_full_name $pin]]
  }
  foreach pair [lrange [lsort -real -decreasing -index 0 $worst] 0 4] {
    puts [format "global route: clock slew %s the gates are sized %.1f ps at %s" $when {*}$pair]
  }
}

# Registers leave trunk nets before the first global route, which then
# routes them where they are. Edits made after the first estimate of
# parasitics leave the estimates inconsistent for every later repair command
# (EST-0104), even after estimate_parasitics is run again.
set moved [move_registers_off_trunks]
puts "global route: $moved register clock pins moved off trunk nets"

pin_access
set congestion_report [file join $report_dir 5_1_grt_congestion.rpt]
if {[catch {global_route -congestion_iterations $congestion_iterations \
               -congestion_report_file $congestion_report -verbose} message]} {
  puts $message
  global_route -allow_congestion -congestion_iterations 0 -congestion_report_file $congestion_report
  save_congestion_images 5_1_grt_failed
  save_stage 5_1_grt_failed
  fail "global route overflows, see reports/5_1_grt_congestion.rpt and 5_1_grt_failed_congestion.png"
}
save_congestion_images 5_1_grt

estimate_parasitics -global_routing
report_corner_timing 5_1_grt_before_repair

# repair on route estimates
# Extraction of route-1 read slews up to 587 ps against the 320 ps limit, so
# slew and load are repaired with a margin. Only the nets that repair and
# legalization touch are routed again, because a second whole route lost the
# slack that repair had reached (grt-6 and grt-7).
global_route -start_incremental
repair_design -max_wire_length $max_wire_length_um -slew_margin $slew_margin_percent \
  -cap_margin $cap_margin_percent -max_utilization $max_utilization
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir 5_1_grt_design_congestion.rpt]

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $max_utilization \
  -repair_tns $repair_tns_percent -max_iterations $repair_max_iterations -verbose

set hold_cells [read_lines [file join $tech_dir hold_cells.txt]]
set buffers {}
foreach cell [get_lib_cells */BUF*] {
  set name [get_name $cell]
  if {$name ni $hold_cells} {
    lappend buffers $name
  }
}
set_dont_use $buffers
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps \
  -max_utilization $max_utilization -verbose
unset_dont_use $buffers
apply_dont_use

# Timing and hold repair size and add cells after repair_design, and left 16
# pins over the slew limit on these estimates in route-7 (up to 478 ps,
# three of them still over it at sign-off): a second pass repairs the pins
# over the limit itself. With the first pass's margins and wire length it
# found 440 slew violations and 1,173 long wires, added 2,208 buffers and
# took core_clk at SS from -146.7 to -201.7 ps (grt-20), so it has neither.
global_route -start_incremental
repair_design -max_wire_length $late_max_wire_length_um -slew_margin 0 -cap_margin 0 \
  -max_utilization $max_utilization
# Clock gates are sized last, since no repair command runs after a cell
# swap in this session (EST-0104). A larger gate drives its registers a few
# picoseconds earlier, which the ECO's hold repair on the routed database
# sees.
report_clock_sink_slews before
set upsized [upsize_slow_clock_gates $clock_sink_slew_ps $clock_gate_ladder]
puts "global route: $upsized clock gates upsized"
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir 5_1_grt_repaired_congestion.rpt]

check_supplies global_route
check_legal global_route
save_stage 5_1_grt

estimate_parasitics -global_routing
report_corner_timing 5_1_grt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_sink_slews after
report_stage_timing 5_1_grt 50
report_cells 5_1_grt
