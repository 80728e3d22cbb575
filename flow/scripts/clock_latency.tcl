source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

# clock arrival at every register, gate and macro of one stage
# Global-route parasitics are used where the database holds routes.
set stage [expr {[info exists ::env(LATENCY_STAGE)] ? $::env(LATENCY_STAGE) : "4_cts"}]
set out_dir $::env(LATENCY_OUT)
file mkdir $out_dir

set ::clock_tree_built 1
load_stage $stage
set block [ord::get_db_block]
if {[grt::have_routes]} {
  set estimate global_routing
} else {
  set estimate placement
}
estimate_parasitics -$estimate

# depth and gating, walking from a clock pin back to the port
proc clock_path {iterm} {
  set depth 0
  set gates 0
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr gates
      set input [$inst findITerm CLK]
    } else {
      set input ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
          set input $candidate
          break
        }
      }
    }
    incr depth
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return [list $depth $gates]
}

# units are named by the first LATENCY_UNIT_DEPTH levels of the instance name
set unit_depth [expr {[info exists ::env(LATENCY_UNIT_DEPTH)] ? $::env(LATENCY_UNIT_DEPTH) : 1}]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set clock_pin [expr {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk}}]
    if {!$clock_pin} {
      continue
    }
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name "[$inst getName]/[$mterm getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    lassign [clock_path $iterm] depth gates
    set unit [join [lrange [split [$inst getName] .] 0 $unit_depth-1] .]
    set kind [expr {[string match ICG* [$master getName]] ? "gate" : ([$master isBlock] ? "macro" : "register")}]
    lappend rows [list [get_name [lindex $clocks 0]] $kind $unit $gates $depth $arrival $name]
  }
}

set channel [open [file join $out_dir latency.txt] w]
puts $channel "# $stage, $estimate estimate, clock arrival (max rise, ps)"
puts $channel "# clock kind unit gates depth arrival pin"
foreach row $rows {
  puts $channel [join $row " "]
}
close $channel

# groups
proc summarize {rows key_indices title channel} {
  set groups [dict create]
  foreach row $rows {
    set key [join [lmap index $key_indices {lindex $row $index}] " "]
    dict lappend groups $key [lindex $row 5]
  }
  puts $channel $title
  puts $channel [format "  %-44s %7s %8s %8s %8s" group pins min mean max]
  foreach key [lsort [dict keys $groups]] {
    set values [dict get $groups $key]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts $channel [format "  %-44s %7d %8.1f %8.1f %8.1f" $key [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
}
set channel [open [file join $out_dir summary.txt] w]
puts $channel "$stage, $estimate estimate, clock arrival at the slow corner (ps)"
summarize $rows {0 1} "by clock and kind" $channel
summarize $rows {0 1 3} "by clock, kind and clock gates passed" $channel
summarize $rows {0 1 4} "by clock, kind and depth from the port" $channel
foreach clock [lsort -unique [lmap row $rows {lindex $row 0}]] {
  summarize [lsearch -all -inline -index 0 $rows $clock] {1 2} "$clock by kind and unit" $channel
}
close $channel
set channel [open [file join $out_dir summary.txt] r]
puts [read $channel]
close $channel
