# the flow's filter of check_setup output, taken from flow/scripts/load.tcl
set channel [open flow/scripts/load.tcl r]
set flow_source [read $channel]
close $channel
if {![regexp {proc without_scan_enable_pins .*?\n\}\n} $flow_source filter]} {
  puts "no filter in flow/scripts/load.tcl"
  puts FAIL
  exit 1
}
eval $filter

set channel [open [lindex $argv 0] r]
set log [read $channel]
close $channel
set left [string trim [without_scan_enable_pins $log]]
if {$left ne ""} {
  puts $left
  puts "check_setup left after the SE pins: FAIL"
  exit 1
}
puts "check_setup left after the SE pins: PASS"
