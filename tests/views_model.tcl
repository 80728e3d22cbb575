set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN)
set model $::env(VIEW_MODEL)
set mode [lindex [split $model _] end]
set failures 0

proc check {name ok detail} {
  global failures
  puts [format "%-34s %-56s %s" $name $detail [expr {$ok ? "pass" : "FAIL"}]]
  if {!$ok} {
    incr failures
  }
}

read_liberty [file join $view_dir ${design}_$model.lib]
set model_cell [get_lib_cells -quiet ${design}_$model/$design]
check "$model cell" [expr {[llength $model_cell] == 1}] "${design}_$model/$design"

# wrapper
# The model is placed as one instance under a top level with the block's own
# ports, taken from the declarations of the hand-off netlist.
set declarations {}
set connections {}
set channel [open [file join $view_dir $design.v] r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  } elseif {[regexp {^\s*wire\s} $line] || [regexp {^\s*\S+\s+\S+\s*\($} $line]} {
    break
  }
}
close $channel
set names [lmap connection $connections {regsub {^\.(\S+)\(.*$} $connection {\1}}]
set wrapper [file join $view_dir check_$model.v]
set channel [open $wrapper w]
puts $channel "module ${design}_top ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
check "$model link" [link_design ${design}_top] "[llength $names] port declarations"
set unconnected 0
foreach name $names {
  if {[llength [get_pins -quiet u_block/$name]] == 0 && [llength [get_pins -quiet u_block/$name\[*\]]] == 0} {
    incr unconnected
  }
}
check "$model pins" [expr {$unconnected == 0}] \
  "[llength [get_pins u_block/*]] model pins, [llength [get_ports *]] ports, $unconnected ports without a pin"

# constraints
# The hand-off SDC of the mode, without the reference pins, driving cells and
# cell derates, since the model has neither inner pins nor kit cells.
set channel [open [file join $view_dir $design.$mode.sdc] r]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*(#|$|current_design)} $line]} {
    continue
  }
  regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line {} line
  if {[regexp {get_pins|get_cells|get_lib_cells|get_nets|set_driving_cell} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set constraints [file join $view_dir check_$model.sdc]
set channel [open $constraints w]
puts $channel [join $kept \n]
close $channel
sta::redirect_string_begin
read_sdc $constraints
set log [sta::redirect_string_end]
puts $log
set warnings [regexp -all -line {(Warning|Error)} $log]
check "$model constraints" [expr {$warnings == 0 && [llength $kept] > 0}] \
  "[llength $kept] lines read, $dropped dropped, $warnings warnings"

# port paths
foreach {label direction} {"input to register" from "register to output" to} {
  set ports [expr {$direction eq "from" ? [all_inputs -no_clocks] : [all_outputs]}]
  foreach delay {max min} {
    set paths [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    check "$model $label $delay" [expr {$worst ne ""}] \
      [format "%d paths, worst slack %s ps" [llength $paths] [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
  }
}
report_checks -from [all_inputs -no_clocks] -path_delay min_max -format end -group_path_count 2
report_checks -to [all_outputs] -path_delay min_max -format end -group_path_count 2

if {$failures > 0} {
  puts "$model: $failures checks failed"
  exit 1
}
puts "$model: every check passed"
