source [file join [file dirname [info script]] load.tcl]

load_stage 2_floorplan
source [file join $design_dir place.tcl]
# Global placement took 1,901 and 1,863 s in runs grt-15 and grt-16, against
# 481 s in route-6, once the repair steps could size the scan flops; its
# timing-driven passes keep them at their size, and detailed placement's
# repair sizes them.
set_dont_use [read_lines [file join $tech_dir scan_sizes.txt]]
check_constraints global_place

# port buffers
remove_buffers
buffer_ports -inputs -outputs

set args [list -density $place_density]
if {$place_timing_driven} {
  lappend args -timing_driven
}
if {$place_routability_driven} {
  lappend args -routability_driven
}
global_placement {*}$args
estimate_parasitics -placement

check_supplies "global placement"

report_worst_slack -max -digits 1
report_tns -digits 1
save_stage 3_1_place_gp
