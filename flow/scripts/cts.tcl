source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

load_stage 4_1_stitch
source [file join $design_dir cts.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_gates.tcl]
split_clock_gates $clock_gate_max_sinks $cts_sink_cluster_diameter $clock_gate_max_reach $clock_gate_sizes

# Each enable now drives every copy of its gate, so the enable nets are
# buffered before the tree.
estimate_parasitics -placement
repair_design -max_utilization $max_utilization
detailed_placement

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops. They are taken off the clock net here and hung on the
# register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm [port_behind [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off the tree"

# tree
# Only the nets of the clock ports get a tree. The gates are its sinks, and
# each drives its own registers directly, so it is not hung above a subtree
# of its own that the builder balances coarsely.
set root_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend root_nets [[[$block findBTerm [get_name $source]] getNet] getName]
  }
}
puts "cts: trees for [join $root_nets {, }]"
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list [read_lines [file join $tech_dir cts_buffers.txt]] \
  -clk_nets $root_nets \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $cts_sink_cluster_size \
  -sink_clustering_max_diameter $cts_sink_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -apply_ndr none \
  -repair_clock_nets

# tree buffers beside their parents
# Where a branch point falls on a macro, the builder leaves the buffer next
# to its parent, and the whole way to its loads is one unbuffered net: in
# route-4 clkbuf_5_10_0 stood 78 um from the centre of its loads and drove
# the west strip's leaves 117 um away across the checkpoint pair, 90 ps late
# once routed. A tree buffer whose loads' centre lies more than half the
# buffer distance away, and which reaches a load beyond the buffer distance
# across a macro, is moved to the free spot nearest that centre, top of the
# tree first, and only if its farthest load comes closer. Detailed placement
# then puts it on a legal site.
proc clock_depth {inst} {
  set depth 0
  set input [$inst findITerm A]
  while {$input ne "NULL" && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]] == 0} {
    set driver [driver_of [$input getNet]]
    if {$driver eq ""} {
      break
    }
    incr depth
    set input [[$driver getInst] findITerm A]
  }
  return $depth
}

set blocked {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set clearance [expr {2.0 * $dbu}]
    lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# whether the straight line between two points passes over a macro
proc over_macro {x0 y0 x1 y1} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box left bottom right top
    set low 0.0
    set high 1.0
    set inside 1
    foreach {p q} [list [expr {$x0 - $x1}] [expr {$x0 - $left}] [expr {$x1 - $x0}] [expr {$right - $x0}] \
                        [expr {$y0 - $y1}] [expr {$y0 - $bottom}] [expr {$y1 - $y0}] [expr {$top - $y0}]] {
      if {$p == 0} {
        if {$q < 0} {
          set inside 0
        }
        continue
      }
      set ratio [expr {double($q) / $p}]
      if {$p < 0} {
        set low [expr {max($low, $ratio)}]
      } else {
        set high [expr {min($high, $ratio)}]
      }
    }
    if {$inside && $low < $high} {
      return 1
    }
  }
  return 0
}
proc free_spot {x y} {
  global blocked block
  set candidates [list [list $x $y]]
  foreach box $blocked {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set candidates [list [list $left $y] [list $right $y] [list $x $bottom] [list $x $top]]
      break
    }
  }
  set core [$block getCoreArea]
  set best ""
  set best_distance 1e18
  foreach candidate $candidates {
    lassign $candidate candidate_x candidate_y
    set candidate_x [expr {min(max($candidate_x, [$core xMin]), [$core xMax])}]
    set candidate_y [expr {min(max($candidate_y, [$core yMin]), [$core yMax])}]
    set inside 0
    foreach box $blocked {
      lassign $box left bottom right top
      if {$candidate_x > $left && $candidate_x < $right && $candidate_y > $bottom && $candidate_y < $top} {
        set inside 1
        break
      }
    }
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {!$inside && $distance < $best_distance} {
      set best [list $candidate_x $candidate_y]
      set best_distance $distance
    }
  }
  return $best
}

set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    lappend tree_buffers [list [clock_depth $inst] $inst]
  }
}
set moved 0
foreach entry [lsort -integer -index 0 $tree_buffers] {
  set inst [lindex $entry 1]
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # The balancing's dummy loads, cells whose outputs are left open, stay
  # beside their driver and move with it.
  set loads {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set open 1
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set open 0
      }
    }
    if {$open} {
      lappend dummies [$iterm getInst]
    } else {
      lappend loads [$iterm getAvgXY]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set farthest 0
  set across 0
  foreach load $loads {
    lassign $load - load_x load_y
    set sum_x [expr {$sum_x + $load_x}]
    set sum_y [expr {$sum_y + $load_y}]
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $clock_buffer_distance * $dbu && [over_macro $x $y $load_x $load_y]} {
      set across 1
    }
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]
  if {!$across || abs($centre_x - $x) + abs($centre_y - $y) <= $clock_buffer_distance * $dbu / 2.0} {
    continue
  }
  set spot [free_spot $centre_x $centre_y]
  if {$spot eq ""} {
    continue
  }
  lassign $spot new_x new_y
  set new_farthest 0
  foreach load $loads {
    lassign $load - load_x load_y
    set new_farthest [expr {max($new_farthest, abs($load_x - $new_x) + abs($load_y - $new_y))}]
  }
  if {$new_farthest >= $farthest} {
    continue
  }
  $inst setLocation [expr {round($new_x - [$box getDX] / 2.0)}] [expr {round($new_y - [$box getDY] / 2.0)}]
  foreach dummy $dummies {
    set dummy_box [$dummy getBBox]
    $dummy setLocation [expr {[$dummy_box xMin] + round($new_x - $x)}] [expr {[$dummy_box yMin] + round($new_y - $y)}]
  }
  incr moved
  puts [format "cts: %s moved from (%.1f, %.1f) to (%.1f, %.1f), farthest load %.1f um, was %.1f um" \
    [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$new_x / double($dbu)}] \
    [expr {$new_y / double($dbu)}] [expr {$new_farthest / double($dbu)}] [expr {$farthest / double($dbu)}]]
}
puts "cts: $moved tree buffers moved toward their loads"
detailed_placement

# macros onto the register tree
# Each macro takes the ungated leaf net of its own clock whose driver lies
# nearest its clock pin.
proc gated {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 1
    }
    set inst [$driver getInst]
    if {[string match ICG* [master_of $inst]]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^BUF} [master_of [$driver getInst]]]} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_scan_flop [$iterm getInst]]} {
      set leaf 1
      break
    }
  }
  if {$leaf && ![gated $net]} {
    lappend leaves [list $net [port_behind $net] {*}[inst_centre [$driver getInst]]]
  }
}
set macro_buffers 0
foreach {iterm root} $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set best ""
  set best_distance 1e9
  foreach leaf $leaves {
    lassign $leaf net leaf_root leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf_root eq $root && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no leaf of $root for [[$iterm getInst] getName]"
  }
  $iterm connect $best

  # A macro clock pin loads a leaf as much as 50 registers do: the two
  # macros of u_log0 on one leaf of route-4 slowed its far registers to
  # 121 ps at TT. Each macro gets a buffer of its own on the leaf.
  set driver [driver_of $best]
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  incr macro_buffers
  insert_buffer -buffer_cell [master_of [$driver getInst]] -net [$best getName] -load_pins [list $pin] \
    -location [inst_centre [$driver getInst]] -buffer_name clkbuf_macro_$macro_buffers \
    -net_name clknet_macro_$macro_buffers
  puts [format "cts: %s on %s through %s, leaf driver %.1f um away" [[$iterm getInst] getName] \
    [$best getName] [[[driver_of [$iterm getNet]] getInst] getName] $best_distance]
}

source [file join [file dirname [info script]] scan_order.tcl]
reorder_scan_chains [file join $report_dir scan_chains.txt] [file join $report_dir 4_cts.scan_chains.txt]

# timing with the tree
# The port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1
report_corner_timing 4_cts_before_repair

# repair at both corners
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $max_utilization \
  -repair_tns $repair_tns_percent -max_iterations $repair_max_iterations -verbose
detailed_placement

# The delay cells are barred everywhere else, so they are released only
# around hold repair, where every other buffer is held back.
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
estimate_parasitics -placement
set instances_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps \
  -max_utilization $max_utilization -verbose
unset_dont_use $buffers
apply_dont_use
puts "cts: [expr {[llength [$block getInsts]] - $instances_before}] hold buffers added"

detailed_placement
optimize_mirroring
check_supplies cts
check_legal cts
save_stage 4_cts

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_corner_timing 4_cts
report_stage_timing 4_cts 50
report_cells 4_cts
report_cts -out_file [file join $report_dir 4_cts.cts.txt]
