source [file join [file dirname [info script]] load.tcl]

load_stage 3_1_place_gp
source [file join $design_dir place.tcl]
estimate_parasitics -placement

# The detailed placer treats a partial blockage as a full one, so the channel
# blockages, which only steer global placement, are removed before it runs.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Fanout: the three nets whose loads broke the slew limit in eco-6's
# sign-off (61 to 103 loads) were built by this repair when it cut long and
# slow nets; a limit of 48 on every net split 535 nets and cost placement
# 20.3 ps (grt-21 against grt-19). Repair therefore runs once without the
# limit, and again with it on the nets of more loads that the first pass
# built, every other net held.
set block [ord::get_db_block]
set synthesized [dict create]
foreach inst [$block getInsts] {
  dict set synthesized [$inst getName] 1
}
repair_design -max_wire_length $max_wire_length_um -max_utilization $max_utilization
set held {}
set built 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$loads <= $max_fanout} {
    continue
  }
  if {$driver ne "" && ![dict exists $synthesized [$driver getName]]} {
    incr built
  } else {
    lappend held $net
  }
}
puts "placement: $built nets of more than $max_fanout loads built by repair, [llength $held] others held"
foreach net $held {
  $net setDoNotTouch 1
}
set_max_fanout $max_fanout [current_design]
repair_design -max_wire_length $max_wire_length_um -max_utilization $max_utilization
foreach net $held {
  $net setDoNotTouch 0
}
detailed_placement
estimate_parasitics -placement

# setup repair at both corners to the stage guard band
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $max_utilization \
  -repair_tns 100 -verbose
detailed_placement
optimize_mirroring

if {[catch {check_placement -verbose}]} {
  fail "placement is not legal"
}
check_supplies placement
save_stage 3_place

estimate_parasitics -placement
set slack [report_stage_timing 3_place]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

# The trial gate is 5% of the gated clock's period below zero.
set period [get_property [get_clocks $gate_clock] period]
set gate [expr {-0.05 * $period}]
set worst [dict get $slack $gate_clock]
puts [format "gate: %s worst setup slack %.1f ps, limit %.1f ps, guard band %.1f ps" $gate_clock $worst $gate $setup_margin_ps]
if {$worst < $gate} {
  fail "placement gate missed on $gate_clock"
}
