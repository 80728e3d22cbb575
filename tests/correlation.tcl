set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build/rru"}]
set grt_db [expr {[info exists env(GRT_DB)] ? $env(GRT_DB) : [file join $build_dir 5_1_grt.odb]}]
set routed_db [expr {[info exists env(ROUTED_DB)] ? $env(ROUTED_DB) : [file join $build_dir 6_final.odb]}]
set work_dir [expr {[info exists env(CORRELATION_WORK)] ? $env(CORRELATION_WORK) : [file join $build_dir correlation]}]
set endpoint_count 500
set slack_limit 50.0
set capacitance_limit 10.0
set layers {M2 M3 M4 M5 M6 M7}

# worst slow-corner setup slack over every path group ending at a pin or port
proc endpoint_slack {name} {
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] != 1} {
    return missing
  }
  set worst ""
  foreach path_end [find_timing_paths -to $object -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "unconstrained" : $worst}]
}

# Drivers whose net has a load but no parasitics would time as if unrouted.
proc check_annotation {} {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set text [utl::redirectStringEnd]
  set block [ord::get_db_block]
  set bare 0
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name] && [$block findInst $inst_name] ne "NULL"} {
      set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    } else {
      set net [[$block findBTerm $name] getNet]
    }
    if {$net eq "NULL"} {
      continue
    }
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads > 0} {
      incr bare
      if {$bare <= 10} {
        puts "  no parasitics: $name"
      }
    }
  }
  puts [lindex [split [string trim $text] \n] 0]
  if {$bare > 0} {
    fail "$bare drivers with loads have no parasitics"
  }
}

proc clock_slacks {} {
  foreach clock [all_clocks] {
    set worst [find_timing_paths -path_delay max -corner slow -path_group [get_name $clock] -group_path_count 1]
    if {[llength $worst] > 0} {
      puts [format "%s worst slow setup slack %.1f ps" [get_name $clock] [get_property [lindex $worst 0] slack]]
    }
  }
}


# The worst path to one endpoint under the session's parasitics, with input
# pins, nets and their capacitance. A list of through pins, where given,
# holds the path to the one found in the other session.
proc path_report {endpoint through} {
  set command [list report_checks -path_delay max -corner slow -format full -digits 2 \
                 -fields {input_pins nets cap slew fanout}]
  foreach pin $through {
    lappend command -through [get_pins $pin]
  }
  set object [get_pins -quiet $endpoint]
  if {[llength $object] == 0} {
    set object [get_ports $endpoint]
  }
  lappend command -to $object
  utl::redirectStringBegin
  {*}$command
  return [utl::redirectStringEnd]
}

# Pins of the data path (from the launch clock pin to the endpoint) with
# their incremental delay, and the nets with their capacitance.
proc path_parse {text} {
  set pins {}
  set nets {}
  set in_data 0
  set launch ""
  set capture ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $line -> delay time]} {
      if {$launch eq ""} {
        set launch $delay
        set in_data 1
      } else {
        set capture $delay
      }
      continue
    }
    if {[regexp {data arrival time} $line]} {
      set in_data 0
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+slack \(} $line -> slack]} {
      continue
    }
    if {!$in_data} {
      continue
    }
    if {[regexp {^\s*(\d+)\s+([\d.]+)\s+[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+[\^v]\s+(\S+)\s+\(\S+\)\s*$} $line -> fanout cap pin]} {
      lappend nets [list $pin $fanout $cap]
    }
    if {[regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time pin master]} {
      lappend pins [list $pin $master $delay]
    }
  }
  if {$launch eq "" || $capture eq "" || ![info exists slack] || [llength $pins] == 0} {
    error "cannot read the path report"
  }
  return [list $slack $launch $capture $pins $nets]
}

# The ECO after global route swaps cells between threshold flavours, whose
# outline and pin shapes are the same, and changes no wire. The global-route
# session gives each cell the routed block's master, so that both sessions
# time one netlist and the comparison measures the wire estimate alone; in
# route-8 the ECO's 423 swaps lay between the two readings. A cell of the
# global route missing from the routed block, or one whose master differs
# other than by flavour, stops the session. Cells that only the routed block
# has (fill) are skipped.
proc take_routed_masters {path} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set masters [dict create]
  set channel [open $path r]
  foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^(\S+) (\S+)$} $line -> name master]} {
      fail "cannot read the line '$line' of $path"
    }
    dict set masters $name $master
  }
  close $channel
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      fail "[$inst getName] of the global route is not in the routed block"
    }
    set master [[$inst getMaster] getName]
    set routed [dict get $masters $name]
    if {$routed eq $master} {
      continue
    }
    if {[regsub {_ASAP7_75t_(R|L|SL)$} $master ""] ne [regsub {_ASAP7_75t_(R|L|SL)$} $routed ""]} {
      fail "$name is $master at global route and $routed in the routed block, which is no flavour twin"
    }
    $inst swapMaster [$db findMaster $routed]
    incr swapped
  }
  puts "global route: $swapped cells take the routed block's flavour"
}

# timing sessions, each in its own openroad run
if {[info exists env(CORRELATION_STEP)]} {
  source flow/scripts/load.tcl
  set ::clock_tree_built 1
  read_views

  set step $env(CORRELATION_STEP)
  if {$step eq "paths_extracted"} {
    read_db $routed_db
    read_constraints
    read_spef [file join $work_dir extracted.spef]
    check_annotation
  } elseif {$step eq "paths_global_route"} {
    read_db $grt_db
    take_routed_masters [file join $work_dir masters.txt]
    read_constraints
    set_parasitic_estimates
    if {![grt::have_routes]} {
      fail "$grt_db holds no global routes"
    }
    estimate_parasitics -global_routing
    check_annotation
  }
  if {[string match paths_* $step]} {
    # the worst path of each listed endpoint, routed first; global route
    # follows the routed path's pins
    set kind [string range $step 6 end]
    file mkdir [file join $work_dir paths]
    set index 0
    foreach endpoint [read_lines [file join $work_dir paths_endpoints.txt]] {
      set through {}
      if {$kind eq "global_route"} {
        set through [read_lines [file join $work_dir paths ${index}_through.txt]]
      }
      set text [path_report $endpoint $through]
      set channel [open [file join $work_dir paths ${index}_$kind.txt] w]
      puts $channel $text
      close $channel
      lassign [path_parse $text] slack launch capture pins nets
      set channel [open [file join $work_dir paths ${index}_${kind}_pins.txt] w]
      puts $channel "# slack $slack launch $launch capture $capture"
      foreach row $pins {
        lassign $row pin master delay
        set object [get_pins -quiet $pin]
        set direction [expr {[llength $object] == 1 ? [get_property $object direction] : "port"}]
        puts $channel "$pin $direction $delay"
      }
      # each net by its driver pin, with its length and vias in that route
      set block [ord::get_db_block]
      set length_file [file join $work_dir paths wire_length.txt]
      foreach row $nets {
        lassign $row pin fanout cap
        set name [get_full_name [get_nets -of_objects [get_pins $pin]]]
        report_wire_length -net $name -[expr {$kind eq "extracted" ? "detailed_route" : "global_route"}] \
          -verbose -file $length_file
        set length_channel [open $length_file r]
        set line [lindex [regexp -all -inline -line {^\S+: \S+ .*$} [read $length_channel]] end]
        close $length_channel
        if {[llength $line] < 4} {
          fail "no wire length for $name"
        }
        set length [lindex $line 2]
        set vias [lindex $line 4]
        puts $channel [format "net %s %s %s %.1f %s" $pin $fanout $cap $length $vias]
      }
      close $channel
      if {$kind eq "extracted"} {
        set channel [open [file join $work_dir paths ${index}_through.txt] w]
        foreach row [lrange $pins 1 end-1] {
          puts $channel [lindex $row 0]
        }
        close $channel
      }
      incr index
    }
    puts "$step: $index paths"
    exit 0
  }

  if {$step eq "extracted"} {
    read_db $routed_db
    # each instance's master, which the global-route session takes over
    set channel [open [file join $work_dir masters.txt] w]
    foreach inst [[ord::get_db_block] getInsts] {
      puts $channel "[$inst getName] [[$inst getMaster] getName]"
    }
    close $channel
    read_constraints
    # extract_parasitics leaves timing unannotated, so the SPEF is written and
    # read back
    extract_routed_parasitics [file join $work_dir extracted.spef]
    read_spef [file join $work_dir extracted.spef]
    check_annotation
    clock_slacks

    # Each path group gives its own worst endpoints, so the worst overall are
    # among them. Their slack is then taken over every group.
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $endpoint_count \
                        -endpoint_path_count 1 -sort_by_slack] {
      set name [get_full_name [get_property $path_end endpoint]]
      if {$name ni $candidates} {
        lappend candidates $name
      }
    }
    set rows {}
    foreach name $candidates {
      set slack [endpoint_slack $name]
      if {![string is double -strict $slack]} {
        fail "endpoint $name is $slack when looked up by name"
      }
      lappend rows [list $slack $name]
    }
    set rows [lrange [lsort -real -index 0 $rows] 0 $endpoint_count-1]
    set channel [open [file join $work_dir endpoints_extracted.txt] w]
    foreach row $rows {
      puts $channel [format "%.2f %s" {*}$row]
    }
    close $channel
    puts "extracted: [llength $rows] endpoints of [llength $candidates] candidates"
  } else {
    read_db $grt_db
    take_routed_masters [file join $work_dir masters.txt]
    read_constraints
    set_parasitic_estimates
    if {![grt::have_routes]} {
      fail "$grt_db holds no global routes"
    }
    estimate_parasitics -global_routing
    check_annotation
    clock_slacks

    set channel [open [file join $work_dir endpoints_extracted.txt] r]
    set names [lmap line [split [string trim [read $channel]] \n] {lindex [split $line " "] 1}]
    close $channel
    set channel [open [file join $work_dir endpoints_global_route.txt] w]
    foreach name $names {
      set slack [endpoint_slack $name]
      if {[string is double -strict $slack]} {
        set slack [format %.2f $slack]
      }
      puts $channel "$slack $name"
    }
    close $channel
    puts "global route: [llength $names] endpoints"
  }
  exit 0
}

set failures 0
proc figure {name value limit ok} {
  global failures
  if {$ok} {
    set verdict pass
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "%-44s %-30s %-20s %s" $name $value $limit $verdict]
}

proc read_table {path} {
  set channel [open $path r]
  set rows {}
  foreach line [split [string trim [read $channel]] \n] {
    if {[regexp {^(\S+) (\S+)$} $line -> slack name]} {
      lappend rows $name $slack
    } else {
      error "cannot read the line '$line' of $path"
    }
  }
  close $channel
  return $rows
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "correlation: $failures failed"
    exit 1
  }
  puts "correlation: all passed"
  exit 0
}

# A directory given on the command line is compared as it stands.
# Otherwise both sessions and the layer fit are run into the work directory.
if {[llength $argv] > 0} {
  set work_dir [lindex $argv 0]
} else {
  file mkdir $work_dir
  file copy -force [file join $env(TECH_DIR) layer_rc.tcl] [file join $work_dir layer_rc.tcl]
  set openroad [list openroad -exit -no_init -threads 4]
  foreach step {extracted global_route} {
    set env(CORRELATION_STEP) $step
    if {[catch {exec {*}$openroad [info script] > [file join $work_dir $step.log] 2>@1} message]} {
      set channel [open [file join $work_dir $step.log] r]
      puts [join [regexp -all -inline -line {^(?:FLOW ERROR|Error).*$} [read $channel]] \n]
      close $channel
      figure "$step session" "stopped, see $step.log" "runs" 0
      finish
    }
  }
  unset env(CORRELATION_STEP)
  set env(FIT_DB) $routed_db
  set env(FIT_OUT) [file join $work_dir layer_rc_fit.csv]
  set env(FIT_WORK) [file join $work_dir fit]
  if {[catch {exec {*}$openroad flow/tech/fit_rc.tcl > [file join $work_dir fit.log] 2>@1} message]} {
    figure "layer fit" "stopped, see fit.log" "runs" 0
    finish
  }

  # the sessions' worst slack beside the stages' own reports
  foreach {step report} {extracted 6_final.timing.txt global_route 5_1_grt.timing.txt} {
    set channel [open [file join $work_dir $step.log] r]
    foreach line [regexp -all -inline -line {^\S+ worst slow setup slack .*$} [read $channel]] {
      puts "$step session: $line"
    }
    close $channel
    set path [file join $build_dir reports $report]
    if {[file exists $path]} {
      set channel [open $path r]
      foreach {line clock slack} [regexp -all -inline -line {^slow\s+(\S+)\s+(\S+)} [read $channel]] {
        puts "$report: $clock worst slow setup slack $slack ps"
      }
      close $channel
    }
  }
}
puts "comparing the tables in $work_dir"

# endpoint slack
foreach {name file} {extracted endpoints_extracted.txt global_route endpoints_global_route.txt} {
  set path [file join $work_dir $file]
  if {![file exists $path] || [catch {set $name [read_table $path]} message]} {
    figure $file "missing or unreadable" "present" 0
    finish
  }
}
set compared 0
set missing {}
set beyond {}
set deltas {}
foreach {endpoint slack} $extracted {
  if {![dict exists $global_route $endpoint] || ![string is double -strict [dict get $global_route $endpoint]]} {
    lappend missing $endpoint
    continue
  }
  set delta [expr {[dict get $global_route $endpoint] - $slack}]
  lappend deltas [list $delta $endpoint $slack]
  incr compared
  if {abs($delta) > $slack_limit} {
    lappend beyond $endpoint
  }
}
figure "worst endpoints compared" "$compared of [expr {[llength $extracted] / 2}]" "$endpoint_count" \
  [expr {$compared == $endpoint_count}]
figure "endpoints without a global-route slack" [llength $missing] 0 [expr {[llength $missing] == 0}]
foreach endpoint [lrange $missing 0 9] {
  puts "  $endpoint: [expr {[dict exists $global_route $endpoint] ? [dict get $global_route $endpoint] : "not in the table"}]"
}
if {$compared > 0} {
  set sum 0.0
  set squares 0.0
  foreach row $deltas {
    set sum [expr {$sum + [lindex $row 0]}]
    set squares [expr {$squares + [lindex $row 0] ** 2}]
  }
  set mean [expr {$sum / $compared}]
  set deviation [expr {sqrt(max(0.0, $squares / $compared - $mean ** 2))}]
  set ranked [lsort -real -decreasing -index 0 [lmap row $deltas {list [expr {abs([lindex $row 0])}] {*}$row}]]
  puts [format "%-44s %s" "global route minus extracted slack" [format "mean %+.1f ps, deviation %.1f ps" $mean $deviation]]
  figure "largest slack difference" [format "%+.1f ps" [lindex $ranked 0 1]] "within $slack_limit ps" \
    [expr {[lindex $ranked 0 0] <= $slack_limit}]
  figure "endpoints beyond $slack_limit ps" [llength $beyond] 0 [expr {[llength $beyond] == 0}]
  foreach row [lrange $ranked 0 9] {
    lassign $row size delta endpoint slack
    if {$size > $slack_limit} {
      puts [format "  %-60s extracted %8.1f ps, global route %8.1f ps" $endpoint $slack [expr {$slack + $delta}]]
    }
  }
}


# net by net on the endpoints furthest apart
proc read_path {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  if {![regexp {^# slack (\S+) launch (\S+) capture (\S+)} $text -> slack launch capture]} {
    error "no header in $path"
  }
  set pins {}
  set nets {}
  foreach line [lrange [split [string trim $text] \n] 1 end] {
    if {[regexp {^net (\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> net fanout cap length vias]} {
      dict set nets $net [list $fanout $cap $length $vias]
    } elseif {[regexp {^(\S+) (\S+) (\S+)$} $line -> pin direction delay]} {
      lappend pins $pin [list $direction $delay]
    } else {
      error "cannot read the line '$line' of $path"
    }
  }
  return [list $slack $launch $capture $pins $nets]
}

set path_count 10
if {[info exists ranked] && [llength $argv] == 0} {
  file mkdir [file join $work_dir paths]
  set channel [open [file join $work_dir paths_endpoints.txt] w]
  foreach row [lrange $ranked 0 $path_count-1] {
    puts $channel [lindex $row 2]
  }
  close $channel
  foreach step {paths_extracted paths_global_route} {
    set env(CORRELATION_STEP) $step
    if {[catch {exec {*}$openroad [info script] > [file join $work_dir $step.log] 2>@1} message]} {
      figure "$step session" "stopped, see $step.log" "runs" 0
      finish
    }
  }
  unset env(CORRELATION_STEP)
}
if {[file exists [file join $work_dir paths_endpoints.txt]]} {
  set channel [open [file join $work_dir paths_endpoints.txt] r]
  set path_endpoints [split [string trim [read $channel]] \n]
  close $channel
  puts "net by net, the [llength $path_endpoints] endpoints furthest apart (global route minus extracted, ps):"
  puts [format "  %-8s %-8s %-8s %-8s %-8s %-8s  %s" slack launch capture wires cells paths endpoint]
  set totals [dict create slack 0.0 launch 0.0 capture 0.0 wires 0.0 cells 0.0]
  set net_rows {}
  set index 0
  foreach endpoint $path_endpoints {
    if {[catch {
      lassign [read_path [file join $work_dir paths ${index}_extracted_pins.txt]] slack_x launch_x capture_x pins_x nets_x
      lassign [read_path [file join $work_dir paths ${index}_global_route_pins.txt]] slack_g launch_g capture_g pins_g nets_g
    } message]} {
      figure "net-by-net path $index" "unreadable: $message" "present" 0
      incr index
      continue
    }
    set same [expr {[dict keys $pins_x] eq [dict keys $pins_g]}]
    set wires 0.0
    set cells 0.0
    if {$same} {
      dict for {pin row} $pins_x {
        lassign $row direction delay_x
        set delay_g [lindex [dict get $pins_g $pin] 1]
        if {$direction eq "input"} {
          set wires [expr {$wires + $delay_g - $delay_x}]
        } else {
          set cells [expr {$cells + $delay_g - $delay_x}]
        }
      }
      dict for {net row} $nets_x {
        if {[dict exists $nets_g $net]} {
          lassign [dict get $nets_g $net] fanout cap_g length_g vias_g
          lassign $row fanout cap_x length_x vias_x
          lappend net_rows [list [expr {$cap_g - $cap_x}] $net $fanout $cap_g $cap_x $length_g $length_x $vias_g $vias_x $index]
        }
      }
    }
    set row [list slack [expr {$slack_g - $slack_x}] launch [expr {$launch_g - $launch_x}] \
               capture [expr {$capture_g - $capture_x}] wires $wires cells $cells]
    dict for {key value} $row {
      dict set totals $key [expr {[dict get $totals $key] + $value}]
    }
    puts [format "  %+8.1f %+8.1f %+8.1f %+8.1f %+8.1f %-8s  %s" {*}[dict values $row] \
      [expr {$same ? "same" : "differ"}] $endpoint]
    incr index
  }
  set n [llength $path_endpoints]
  puts [format "  mean: slack %+.1f, launch clock %+.1f, capture clock %+.1f, wire delay %+.1f, cell delay %+.1f (paths that differ count in slack and clocks only)" \
    {*}[lmap key {slack launch capture wires cells} {expr {[dict get $totals $key] / $n}}]]
  puts "  nets with the largest change of capacitance, by driver pin (global route against extracted):"
  set shown {}
  foreach row [lsort -real -decreasing -index 0 [lmap row $net_rows {list [expr {abs([lindex $row 0])}] {*}[lrange $row 1 end]}]] {
    lassign $row size net fanout cap_g cap_x length_g length_x vias_g vias_x index
    if {$net in $shown} {
      continue
    }
    lappend shown $net
    puts [format "    %-36s fanout %3d  %6.2f against %6.2f fF  %6.1f against %6.1f um  %4s against %4s vias  (path %d)" \
      $net $fanout $cap_g $cap_x $length_g $length_x $vias_g $vias_x $index]
    if {[llength $shown] == 8} {
      break
    }
  }
} else {
  puts "net by net: no path reports in $work_dir, not compared"
}

# per-layer capacitance
# The estimate's figures are those of the layer_rc.tcl that the sessions ran
# with. The extracted ones come from the fit over the routed nets.
set estimate {}
set sandbox [interp create -safe]
$sandbox alias set_layer_rc apply {{estimate_name args} {
  upvar #0 $estimate_name estimate
  set options [dict create {*}$args]
  if {[dict exists $options -layer] && [dict exists $options -capacitance] && [dict exists $options -resistance]} {
    dict set estimate [dict get $options -layer] [list [dict get $options -resistance] [dict get $options -capacitance]]
  }
}} estimate
$sandbox alias set_wire_rc apply {{args} {}}
set channel [open [file join $work_dir layer_rc.tcl] r]
if {[catch {$sandbox eval [read $channel]} message]} {
  figure "layer_rc.tcl" "unreadable: $message" present 0
}
close $channel
interp delete $sandbox

set fitted {}
set path [file join $work_dir layer_rc_fit.csv]
if {[file exists $path]} {
  set channel [open $path r]
  foreach line [lrange [split [string trim [read $channel]] \n] 2 end] {
    lassign [split $line ,] layer resistance capacitance
    dict set fitted $layer [list $resistance $capacitance]
  }
  close $channel
}
puts [format "%-6s %16s %16s %10s %16s %16s" layer "estimate fF/um" "extracted fF/um" difference "estimate ohm/um" "extracted ohm/um"]
set rows {}
foreach layer $layers {
  if {![dict exists $estimate $layer] || ![dict exists $fitted $layer]} {
    lappend rows [list $layer "" 0]
    continue
  }
  lassign [dict get $estimate $layer] estimate_r estimate_c
  lassign [dict get $fitted $layer] fitted_r fitted_c
  set difference [expr {100.0 * ($estimate_c - $fitted_c) / $fitted_c}]
  puts [format "%-6s %16.4f %16.4f %+9.1f%% %16.2f %16.2f" $layer $estimate_c $fitted_c $difference \
    [expr {1000.0 * $estimate_r}] $fitted_r]
  lappend rows [list $layer [format "%+.1f %%" $difference] [expr {abs($difference) <= $capacitance_limit}]]
}
foreach row $rows {
  lassign $row layer value ok
  figure "$layer wire capacitance, estimate to extracted" [expr {$value eq "" ? "no figure" : $value}] \
    "within $capacitance_limit %" $ok
}

finish
