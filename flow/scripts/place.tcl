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

set_max_fanout $max_fanout [current_design]
repair_design -max_wire_length $max_wire_length_um -max_utilization $max_utilization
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
