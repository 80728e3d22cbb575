source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

# one netlist timed under the placement estimate and under global route
# Each endpoint's change of slack is split into the data path, the launch
# clock and the capture clock (uncertainty, reconvergence and setup time
# stay with the capture side).
set stage [expr {[info exists ::env(COMPARE_STAGE)] ? $::env(COMPARE_STAGE) : "4_cts"}]
set count [expr {[info exists ::env(COMPARE_COUNT)] ? $::env(COMPARE_COUNT) : 200}]
set out_dir $::env(COMPARE_OUT)
file mkdir $out_dir

set ::clock_tree_built 1
load_stage $stage
source [file join $design_dir route.tcl]
set block [ord::get_db_block]

set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_bottom_layer-$route_top_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# A stage after global route keeps its routes and its trunk rule. Before it,
# the design is routed as the global-route stage does ahead of repair.
if {![grt::have_routes]} {
  create_ndr -name clock_trunk -spacing {*2}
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
    }
  }
  pin_access
  global_route -congestion_iterations $congestion_iterations
}

# One report_checks path, split into its parts (ps).
proc path_parts {endpoint} {
  utl::redirectStringBegin
  report_checks -to $endpoint -path_delay max -corner slow -format full -digits 2
  set text [utl::redirectStringEnd]
  set latencies [regexp -all -inline -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay \((?:propagated|ideal)\)} $text]
  if {[llength $latencies] != 6} {
    return [list missing $text]
  }
  set launch [lindex $latencies 1]
  set capture [lindex $latencies 4]
  if {![regexp -line {^\s*(-?[\d.]+)\s+data arrival time} $text -> arrival]
      || ![regexp -line {^\s*(-?[\d.]+)\s+data required time} $text -> required]
      || ![regexp -line {^\s*(-?[\d.]+)\s+slack \(} $text -> slack]} {
    return [list missing $text]
  }
  # data path: from the launch clock pin to the endpoint
  set data [expr {$arrival - $launch}]
  return [list ok [list $slack $launch $data $required $capture] $text]
}

proc endpoints_of {count} {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path_end endpoint]
    lappend names [list [get_property $path_end slack] [get_full_name $pin]]
  }
  return [lmap row [lrange [lsort -real -index 0 $names] 0 $count-1] {lindex $row 1}]
}

estimate_parasitics -global_routing
set endpoints [endpoints_of $count]
set results {}
foreach mode {global_routing placement} {
  estimate_parasitics -$mode
  set index 0
  foreach endpoint $endpoints {
    lassign [path_parts $endpoint] status parts text
    if {$status ne "ok"} {
      fail "cannot read the path to $endpoint under the $mode estimate"
    }
    dict set results $mode $endpoint $parts
    if {$index < 5} {
      utl::redirectStringBegin
      report_checks -to $endpoint -path_delay max -corner slow -format full -digits 1 \
        -fields {input_pins nets cap slew fanout}
      set detail [utl::redirectStringEnd]
      set channel [open [file join $out_dir path_${index}_$mode.txt] w]
      puts $channel $detail
      close $channel
      if {$mode eq "global_routing"} {
        set names {}
        foreach {line pin} [regexp -all -inline -line {^.*\d\s+[\^v]\s+(\S+)\s+\(\S+\)\s*$} $detail] {
          set object [get_pins -quiet $pin]
          if {[llength $object] == 1 && [get_property $object direction] eq "output"} {
            lappend names [get_full_name [get_nets -of_objects $object]]
          }
        }
        set channel [open [file join $out_dir path_${index}_wires.txt] w]
        puts $channel "# net, global-route guide length by layer (um), pin spread"
        foreach name $names {
          set net [$block findNet $name]
          set dbu [$block getDbUnitsPerMicron]
          set lengths [dict create]
          foreach guide [$net getGuides] {
            set box [$guide getBox]
            set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
            set layer [[$guide getLayer] getName]
            dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
          }
          puts $channel [format "guides %s %s" $name [join [lmap {layer length} $lengths {format "%s %.1f" $layer $length}] ", "]]
          set xs {}
          set ys {}
          foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
          }
          if {[llength $xs] > 1} {
            set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
            puts $channel [format "hpwl %s %.1f um, %d pins" $name $hpwl [llength $xs]]
          }
        }
        close $channel
      }
    }
    incr index
  }
}

set channel [open [file join $out_dir endpoints.txt] w]
set header [format "%9s %9s %8s %8s %8s %8s  %s" "slack grt" "slack pl" "delta" "data" "launch" "capture" endpoint]
puts $channel "# $stage: change from the placement estimate to the global-route estimate (ps), slow corner"
puts $channel "# data: data path delay from the launch clock pin; launch and capture: clock network delay"
puts $channel $header
set sums [dict create delta 0.0 data 0.0 launch 0.0 capture 0.0]
foreach endpoint $endpoints {
  lassign [dict get $results global_routing $endpoint] slack_g launch_g data_g required_g capture_g
  lassign [dict get $results placement $endpoint] slack_p launch_p data_p required_p capture_p
  set delta [expr {$slack_g - $slack_p}]
  set d_data [expr {$data_g - $data_p}]
  set d_launch [expr {$launch_g - $launch_p}]
  set d_capture [expr {$capture_g - $capture_p}]
  foreach {key value} [list delta $delta data $d_data launch $d_launch capture $d_capture] {
    dict set sums $key [expr {[dict get $sums $key] + $value}]
  }
  puts $channel [format "%9.1f %9.1f %8.1f %8.1f %8.1f %8.1f  %s" $slack_g $slack_p $delta $d_data $d_launch $d_capture $endpoint]
}
close $channel
set n [llength $endpoints]
set summary [format "%s, %d worst endpoints at global route: mean change of slack %.1f ps; data path %+.1f ps, launch clock %+.1f ps, capture clock %+.1f ps" \
  $stage $n [expr {[dict get $sums delta] / $n}] [expr {[dict get $sums data] / $n}] \
  [expr {[dict get $sums launch] / $n}] [expr {[dict get $sums capture] / $n}]]
puts $summary
set channel [open [file join $out_dir summary.txt] w]
puts $channel $summary
close $channel
