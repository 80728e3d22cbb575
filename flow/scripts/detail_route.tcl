source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_stage 5_1_grt
source [file join $design_dir route.tcl]
source [file join $design_dir detail_route.tcl]

set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_bottom_layer-$route_top_layer

# The first routed pass goes on to GDS and sign-off with any violations the
# router leaves, so that sign-off measures them (the count is printed and
# reports/5_route_drc.rpt lists them). ROUTE_ALLOW_VIOLATIONS=0 stops instead.
set route_allow_violations [expr {[info exists ::env(ROUTE_ALLOW_VIOLATIONS)] ? $::env(ROUTE_ALLOW_VIOLATIONS) : 1}]

set violations_report [file join $report_dir 5_route_drc.rpt]
detailed_route -output_drc $violations_report -droute_end_iter $route_end_iteration -verbose 1

set markers 0
if {[file exists $violations_report]} {
  set channel [open $violations_report r]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "detailed route: $markers violations left"
if {$markers > 0 && !$route_allow_violations} {
  save_stage 5_route_failed
  fail "detailed route ends with $markers violations, see reports/5_route_drc.rpt"
}
if {$markers > 0} {
  puts "WARNING: detailed route ends with $markers violations, kept for sign-off's routing and drc checks to measure"
}
save_stage 5_route
