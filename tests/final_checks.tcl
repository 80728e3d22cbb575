if {[info exists env(CHECK_DB)]} {
  set check_db $env(CHECK_DB)
} else {
  set check_db build/rru/6_final.odb
}
if {[info exists env(TECH_DIR)]} {
  set tech_dir $env(TECH_DIR)
} else {
  set tech_dir build/tech
}
source [file join $tech_dir vt.tcl]
set sram_count 10

set failures 0
proc figure {name value limit ok} {
  global failures
  if {$ok} {
    set verdict pass
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "%-44s %-24s %-24s %s" $name $value $limit $verdict]
}

proc note {name value} {
  puts [format "%-44s %s" $name $value]
}

proc percent {part whole} {
  expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}

if {![file exists $check_db]} {
  figure "database" "$check_db missing" present 0
  puts "final checks: $failures failed"
  exit 1
}
read_db $check_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "checking $check_db"

# sort instances
set groups {logic 0 sequential 0 clock_gates 0 buffers 0 hold 0 taps 0 fill 0 decaps 0 macros 0}
set flavours {L 0 R 0 SL 0}
set area {logic 0.0 taps 0.0 fill 0.0 macros 0.0}
set unknown {}
set unplaced 0
set loose_macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    dict incr groups macros
    dict set area macros [expr {[dict get $area macros] + $cell_area}]
    if {![$inst isFixed]} {
      incr loose_macros
    }
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr groups taps
    dict set area taps [expr {[dict get $area taps] + $cell_area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name -> kind]} {
    dict incr groups [expr {$kind eq "FILLER" ? "fill" : "decaps"}]
    dict set area fill [expr {[dict get $area fill] + $cell_area}]
    continue
  }
  dict incr groups logic
  dict set area logic [expr {[dict get $area logic] + $cell_area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  } elseif {$name ni $unknown} {
    lappend unknown $name
  }
  if {[string match ICG* $name]} {
    dict incr groups clock_gates
  } elseif {[$master isSequential]} {
    dict incr groups sequential
  } elseif {[string match HB* $name]} {
    dict incr groups hold
  } elseif {[regexp {^(BUF|INV)} $name]} {
    dict incr groups buffers
  }
}

# counts
set logic [dict get $groups logic]
note "instances" [llength [$block getInsts]]
note "logic cells" $logic
note "  registers" [dict get $groups sequential]
note "  clock gates" [dict get $groups clock_gates]
note "  buffers and inverters" [dict get $groups buffers]
note "  delay cells" [dict get $groups hold]
note "taps, fillers, decaps" "[dict get $groups taps], [dict get $groups fill], [dict get $groups decaps]"
figure "SRAM macros" [dict get $groups macros] "exactly $sram_count" [expr {[dict get $groups macros] == $sram_count}]
figure "macros not fixed" $loose_macros 0 [expr {$loose_macros == 0}]
figure "unplaced instances" $unplaced 0 [expr {$unplaced == 0}]
figure "logic cells without a flavour" [llength $unknown] 0 [expr {[llength $unknown] == 0}]
if {[llength $unknown] > 0} {
  puts "  [lrange [lsort $unknown] 0 9]"
}

# vt mix
foreach {flavour label} {L LVT R RVT} {
  note "$label share of logic cells" [format "%.1f %% (%d)" [percent [dict get $flavours $flavour] $logic] [dict get $flavours $flavour]]
}
set slvt [percent [dict get $flavours SL] $logic]
figure "SLVT share of logic cells" [format "%.1f %% (%d)" $slvt [dict get $flavours SL]] "at most $slvt_max_percent %" \
  [expr {$logic > 0 && $slvt <= $slvt_max_percent}]

# utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cells [dict get $area logic]
set taps [dict get $area taps]
set fill [dict get $area fill]
set macros [dict get $area macros]
note "core area" [format "%.1f um2" $core_area]
note "standard-cell row area" [format "%.1f um2" $row_area]
note "cell, tap and macro area" [format "%.1f, %.1f, %.1f um2" $cells $taps $macros]
note "utilization of the core" [format "%.1f %% (cells, taps and macros)" [percent [expr {$cells + $taps + $macros}] $core_area]]
set row_use [percent [expr {$cells + $taps}] $row_area]
figure "utilization of the rows" [format "%.1f %% (cells and taps)" $row_use] "at most 100 %" [expr {$row_area > 0 && $row_use <= 100.0}]
note "rows filled, with fillers and decaps" [format "%.1f %%" [percent [expr {$cells + $taps + $fill}] $row_area]]

# legality
# check_placement raises an error on any violation and returns nothing
set legal [expr {![catch {check_placement -verbose} message]}]
figure "placement legal" [expr {$legal ? "yes" : "no"}] yes $legal
if {!$legal} {
  puts "  $message"
}

if {$failures > 0} {
  puts "final checks: $failures failed"
  exit 1
}
puts "final checks: all passed"
