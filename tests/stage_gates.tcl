if {[llength $argv] > 0} {
  set report_dir [lindex $argv 0]
} else {
  set report_dir build/rru/reports
}
if {[info exists env(TECH_DIR)]} {
  set guard_file [file join $env(TECH_DIR) guard_bands.tcl]
} else {
  set guard_file build/tech/guard_bands.tcl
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
  puts [format "%-44s %-18s %-18s %s" $name $value $limit $verdict]
}

proc read_report {path} {
  set channel [open $path r]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  return $lines
}

proc number {text} {
  expr {[string is double -strict $text] ? $text : ""}
}

# placement summary, slow corner only, ended by a blank line
proc parse_place {lines} {
  set slacks {}
  set problems {}
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq ""} {
      break
    }
    if {![regexp {^(\S+)\s+period\s+(\S+) ps\s+worst setup slack\s+(\S+) ps\s+TNS\s+(\S+) ps\s+failing endpoints\s+(\d+)$} \
            $line -> clock period slack tns failing]
        || [number $period] eq "" || [number $slack] eq "" || [number $tns] eq ""} {
      lappend problems "line $number: $line"
      continue
    }
    if {[dict exists $slacks $clock]} {
      lappend problems "line $number: second line for $clock"
      continue
    }
    dict set slacks $clock $slack
  }
  return [list $slacks $problems]
}

# corner table: corner clock setup-WNS setup-TNS failing hold-WNS
proc parse_table {lines} {
  set slacks {}
  set problems {}
  if {![regexp {^corner\s+clock\s+setup WNS\s+setup TNS\s+failing\s+hold WNS$} [lindex $lines 0]]} {
    lappend problems "line 1: no table header"
    return [list $slacks $problems]
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\S+)$} $line -> corner clock setup tns failing hold]
        || $corner ni {slow fast}
        || [number $setup] eq "" || [number $tns] eq "" || [number $hold] eq ""} {
      lappend problems "line $number: $line"
      continue
    }
    if {$corner ne "slow"} {
      continue
    }
    if {[dict exists $slacks $clock]} {
      lappend problems "line $number: second slow-corner line for $clock"
      continue
    }
    dict set slacks $clock $setup
  }
  return [list $slacks $problems]
}

if {[catch {source $guard_file} message]} {
  puts "cannot read the guard bands: $message"
  puts "stage gates: FAIL"
  exit 1
}

set stages {
  place        3_place_timing.rpt  parse_place
  cts          4_cts.timing.txt    parse_table
  global_route 5_1_grt.timing.txt  parse_table
  signoff      6_final.timing.txt  parse_table
}
puts "reports in $report_dir, guard bands from $guard_file"

# read every report first, so that a clock missing from one stage is seen
set results {}
set clocks {}
foreach {stage report parser} $stages {
  set path [file join $report_dir $report]
  if {![file exists $path]} {
    dict set results $stage missing
    continue
  }
  set parsed [$parser [read_report $path]]
  dict set results $stage $parsed
  foreach clock [dict keys [lindex $parsed 0]] {
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
  }
}

foreach {stage report parser} $stages {
  if {![info exists setup_guard_band($stage)]} {
    figure "$stage guard band" none "in [file tail $guard_file]" 0
    continue
  }
  set guard $setup_guard_band($stage)
  if {[dict get $results $stage] eq "missing"} {
    figure "$stage $report" missing present 0
    continue
  }
  lassign [dict get $results $stage] slacks problems
  foreach problem $problems {
    figure "$stage $report" "line not parsed" "every line parsed" 0
    puts "  $problem"
  }
  foreach clock $clocks {
    if {![dict exists $slacks $clock]} {
      figure "$stage $clock setup slack" none "at least $guard ps" 0
      continue
    }
    # the flow writes 1e9 where a clock has no setup path at the corner
    set slack [dict get $slacks $clock]
    if {$slack >= 1e9} {
      figure "$stage $clock setup slack" "no paths" "at least $guard ps" 0
      continue
    }
    figure "$stage $clock setup slack" [format "%.1f ps" $slack] "at least $guard ps" [expr {$slack >= $guard}]
  }
}

if {[llength $clocks] == 0} {
  figure "clocks found in the reports" 0 "at least one" 0
}
if {$failures > 0} {
  puts "stage gates: $failures failed"
  exit 1
}
puts "stage gates: all passed"
