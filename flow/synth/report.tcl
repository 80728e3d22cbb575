cd $::env(REPORT_ROOT)
set_thread_count 4
source $::env(PLATFORM_TCL)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(REPORT_NETLIST)
link_design $::env(DESIGN_NAME)
set ::env(SIGNOFF_ROLE) slow
read_sdc $::env(REPORT_SDC)

file mkdir $::env(REPORT_DIR)
set report [open $::env(REPORT_DIR)/synth_summary.txt w]

# cells and area
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set counts [dict create total 0 flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 macros 0 L 0 R 0 SL 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  dict incr counts total
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  }
  set lib_cell [lindex [get_lib_cells */$name] 0]
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[$master isSequential]} {
    dict incr counts flops
  } elseif {[get_property $lib_cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $lib_cell is_inverter]} {
    dict incr counts inverters
  } elseif {[string match TIE* $name]} {
    dict incr counts ties
  }
}
set total [dict get $counts total]
puts $report [format "standard cells %d (flops %d, clock gates %d, buffers %d, inverters %d, ties %d)" \
  $total [dict get $counts flops] [dict get $counts clock_gates] [dict get $counts buffers] \
  [dict get $counts inverters] [dict get $counts ties]]
puts $report [format "macros %d" [dict get $counts macros]]
puts $report [format "area: standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
foreach flavour {L R SL} {
  puts $report [format "vt %-2s %6d  %5.1f%%" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / max($total, 1)}]]
}

# timing at the slow corner, ideal clocks, no wires
puts $report ""
set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
lappend groups "path delay"
foreach group $groups {
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -path_group [list $group]] 0]
  if {$worst eq ""} {
    puts $report "$group: no constrained path"
    continue
  }
  puts $report [format "%s: worst setup slack %.1f ps" $group [get_property $worst slack]]
}

puts $report ""
puts $report "worst paths: slack, levels, start, end"
set path_ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $path_ends 0 19] {
  set start [get_property $path_end startpoint]
  set launch ""
  if {![get_property $start is_port]} {
    set launch [get_full_name [get_cells -of_objects $start]]
  }
  set levels 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]
        && [get_full_name [get_cells -of_objects $pin]] ne $launch} {
      incr levels
    }
  }
  puts $report [format "%8.1f %3d  %s -> %s" [get_property $path_end slack] $levels \
    [get_full_name $start] [get_full_name [get_property $path_end endpoint]]]
}
close $report

report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 1 > $::env(REPORT_DIR)/synth_paths.txt
puts [exec cat $::env(REPORT_DIR)/synth_summary.txt]

# an unconstrained netlist stops the stage
# The clock gates' SE pins are left unconstrained on purpose, since the flow
# SDC sets no timing from the scan enable port.
utl::redirectStringBegin
check_setup -verbose
set problems {}
foreach line [split [utl::redirectStringEnd] \n] {
  if {![regexp {unconstrained endpoints\.$} $line] && ![regexp {^\s+\S+/SE$} $line]} {
    lappend problems $line
  }
}
set problems [join $problems \n]
set channel [open $::env(REPORT_DIR)/synth_check_setup.txt w]
puts -nonewline $channel $problems
close $channel
if {[string trim $problems] ne ""} {
  puts $problems
  puts "check_setup is not clean, see synth_check_setup.txt"
  exit 1
}
