set build_dir $env(BUILD_DIR)
set fit_db [expr {[info exists env(FIT_DB)] ? $env(FIT_DB) : [file join $build_dir 6_final.odb]}]
set fit_out [expr {[info exists env(FIT_OUT)] ? $env(FIT_OUT) : [file join [file dirname [info script]] layer_rc_fit.csv]}]
set work_dir [expr {[info exists env(FIT_WORK)] ? $env(FIT_WORK) : [file join $build_dir fit_rc]}]
set rules [file join $env(PLATFORM_DIR) rcx_patterns.rules]
set fitted_layers {M2 M3 M4 M5 M6 M7}
set min_nets 100

proc fail {message} {
  puts "FIT ERROR: $message"
  exit 1
}

# Gaussian elimination with partial pivoting
proc solve {matrix vector} {
  set size [llength $vector]
  for {set row 0} {$row < $size} {incr row} {
    lset matrix $row [concat [lindex $matrix $row] [lindex $vector $row]]
  }
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
        set pivot $row
      }
    }
    if {[lindex $matrix $pivot $column] == 0.0} {
      error "singular system"
    }
    set swap [lindex $matrix $pivot]
    lset matrix $pivot [lindex $matrix $column]
    lset matrix $column $swap
    for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
      set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
      if {$factor == 0.0} {
        continue
      }
      set updated {}
      foreach a [lindex $matrix $row] b [lindex $matrix $column] {
        lappend updated [expr {$a - $factor * $b}]
      }
      lset matrix $row $updated
    }
  }
  set result [lrepeat $size 0.0]
  for {set row [expr {$size - 1}]} {$row >= 0} {incr row -1} {
    set sum [lindex $matrix $row $size]
    for {set column [expr {$row + 1}]} {$column < $size} {incr column} {
      set sum [expr {$sum - [lindex $matrix $row $column] * [lindex $result $column]}]
    }
    lset result $row [expr {$sum / [lindex $matrix $row $row]}]
  }
  return $result
}

proc submatrix {matrix indices} {
  set result {}
  foreach i $indices {
    set row {}
    foreach j $indices {
      lappend row [lindex $matrix $i $j]
    }
    lappend result $row
  }
  return $result
}

# Non-negative least squares (Lawson and Hanson) on the normal equations.
# Columns are scaled to a unit diagonal first, since lengths in um and via
# counts differ by orders of magnitude. Returns the solution and its
# passive set.
proc nnls {normal right} {
  set size [llength $right]
  set scale {}
  for {set i 0} {$i < $size} {incr i} {
    set diagonal [lindex $normal $i $i]
    lappend scale [expr {$diagonal > 0.0 ? sqrt($diagonal) : 0.0}]
  }
  set a {}
  set b {}
  for {set i 0} {$i < $size} {incr i} {
    set row {}
    for {set j 0} {$j < $size} {incr j} {
      set product [expr {[lindex $scale $i] * [lindex $scale $j]}]
      lappend row [expr {$product > 0.0 ? [lindex $normal $i $j] / $product : 0.0}]
    }
    lappend a $row
    lappend b [expr {[lindex $scale $i] > 0.0 ? [lindex $right $i] / [lindex $scale $i] : 0.0}]
  }
  set tolerance [expr {1e-12 * max(1.0, [tcl::mathfunc::max {*}[lmap v $b {expr {abs($v)}}]])}]
  set x [lrepeat $size 0.0]
  set passive {}
  for {set outer 0} {$outer < 3 * $size} {incr outer} {
    set best -1
    set best_gradient $tolerance
    for {set j 0} {$j < $size} {incr j} {
      if {$j in $passive || [lindex $scale $j] == 0.0} {
        continue
      }
      set gradient [lindex $b $j]
      for {set k 0} {$k < $size} {incr k} {
        set gradient [expr {$gradient - [lindex $a $j $k] * [lindex $x $k]}]
      }
      if {$gradient > $best_gradient} {
        set best $j
        set best_gradient $gradient
      }
    }
    if {$best < 0} {
      break
    }
    lappend passive $best
    while {1} {
      set trial [lrepeat $size 0.0]
      foreach i $passive value [solve [submatrix $a $passive] [lmap i $passive {lindex $b $i}]] {
        lset trial $i $value
      }
      set blocked [lmap i $passive {expr {[lindex $trial $i] <= 0.0 ? $i : [continue]}}]
      if {[llength $blocked] == 0} {
        set x $trial
        break
      }
      set step 1.0
      foreach i $blocked {
        set step [expr {min($step, [lindex $x $i] / ([lindex $x $i] - [lindex $trial $i]))}]
      }
      for {set i 0} {$i < $size} {incr i} {
        lset x $i [expr {[lindex $x $i] + $step * ([lindex $trial $i] - [lindex $x $i])}]
      }
      set passive [lmap i $passive {expr {[lindex $x $i] > $tolerance ? $i : [continue]}}]
      for {set i 0} {$i < $size} {incr i} {
        if {$i ni $passive} {
          lset x $i 0.0
        }
      }
    }
  }
  set result {}
  foreach value $x factor $scale {
    lappend result [expr {$factor > 0.0 ? $value / $factor : 0.0}]
  }
  return [list $result $passive]
}

# coefficients, their standard errors and R squared from the sums
proc fit_report {normal right sum_y sum_yy count} {
  lassign [nnls $normal $right] coefficients passive
  set residual $sum_yy
  foreach c $coefficients r $right row $normal {
    set residual [expr {$residual - 2.0 * $c * $r}]
    foreach d $coefficients n $row {
      set residual [expr {$residual + $c * $d * $n}]
    }
  }
  set residual [expr {max($residual, 0.0)}]
  set variance [expr {$residual / max(1, $count - [llength $passive])}]
  set errors [lrepeat [llength $right] 0.0]
  set inner [submatrix $normal $passive]
  set position 0
  foreach i $passive {
    set unit [lrepeat [llength $passive] 0.0]
    lset unit $position 1.0
    lset errors $i [expr {sqrt($variance * max(0.0, [lindex [solve $inner $unit] $position]))}]
    incr position
  }
  set total [expr {$sum_yy - $sum_y * $sum_y / $count}]
  set r_squared [expr {$total > 0.0 ? 1.0 - $residual / $total : 0.0}]
  return [list $coefficients $errors $r_squared]
}

if {![file exists $fit_db]} {
  fail "$fit_db is missing"
}
file mkdir $work_dir
read_db $fit_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# columns: routed length of M1 to M7 in um, then vias V1 to V6
set layers {M1 M2 M3 M4 M5 M6 M7}
set vias {V1 V2 V3 V4 V5 V6}
set columns [concat $layers $vias]
set size [llength $columns]
set signal_um [dict create]
set clock_um [dict create]
set layer_nets [dict create]
foreach layer $layers {
  dict set signal_um $layer 0.0
  dict set clock_um $layer 0.0
  dict set layer_nets $layer 0
}

# routed length per layer
# The wires are read before extraction, which rewrites them as branches from
# junctions. Each path starts at its first point, and a via keeps the point
# while it changes the layer.
set rows [dict create]
set skipped [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    dict incr skipped "no wire"
    continue
  }
  set lengths [dict create]
  set cuts [dict create]
  set layer ""
  set last ""
  set reason ""
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        set layer [[$decoder getLayer] getName]
        set last ""
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$last ne ""} {
          dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      } \
      $odb::dbWireDecoder_TECH_VIA {
        dict incr cuts V[[[$decoder getTechVia] getBottomLayer] getRoutingLevel]
        set layer [[$decoder getLayer] getName]
      } \
      $odb::dbWireDecoder_VIA {
        dict incr cuts V[[[$decoder getVia] getBottomLayer] getRoutingLevel]
        set layer [[$decoder getLayer] getName]
      } \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set reason "branch paths"
      } \
      $odb::dbWireDecoder_RULE {
        set reason "non-default rule"
      }
  }
  if {$type eq "CLOCK"} {
    foreach layer [dict keys $lengths] {
      if {$layer in $layers} {
        dict set clock_um $layer [expr {[dict get $clock_um $layer] + [dict get $lengths $layer] / double($dbu)}]
      }
    }
    dict incr skipped "clock net"
    continue
  }
  if {$reason eq "" && [$net getNonDefaultRule] ne "NULL"} {
    set reason "non-default rule"
  }
  foreach name [concat [dict keys $lengths] [dict keys $cuts]] {
    if {$name ni $columns} {
      set reason "routed above M7"
    }
  }
  if {$reason ne ""} {
    dict incr skipped $reason
    continue
  }
  set row {}
  foreach layer $layers {
    set um [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] / double($dbu) : 0.0}]
    lappend row $um
    if {$um > 0.0} {
      dict set signal_um $layer [expr {[dict get $signal_um $layer] + $um}]
      dict incr layer_nets $layer
    }
  }
  foreach cut $vias {
    lappend row [expr {[dict exists $cuts $cut] ? double([dict get $cuts $cut]) : 0.0}]
  }
  dict set rows $net $row
}

extract_parasitics -ext_model_file $rules
set spef [file join $work_dir [file rootname [file tail $fit_db]].spef]
write_spef $spef

# normal equations, with the per-net samples kept beside the SPEF
set normal [lrepeat $size [lrepeat $size 0.0]]
set right_c [lrepeat $size 0.0]
set right_r [lrepeat $size 0.0]
foreach name {sum_c sum_cc sum_r sum_rr} {
  set $name 0.0
}
set samples [open [file join $work_dir nets.csv] w]
puts $samples "net,capacitance_ff,resistance_ohm,[join $columns ,]"
dict for {net row} $rows {
  set capacitance [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
  set resistance [$net getTotalResistance]
  puts $samples [join [concat [list [$net getName] [format %.6g $capacitance] [format %.6g $resistance]] \
    [lmap value $row {format %.6g $value}]] ,]
  set used {}
  for {set i 0} {$i < $size} {incr i} {
    if {[lindex $row $i] != 0.0} {
      lappend used $i
    }
  }
  foreach i $used {
    set xi [lindex $row $i]
    foreach j $used {
      lset normal $i $j [expr {[lindex $normal $i $j] + $xi * [lindex $row $j]}]
    }
    lset right_c $i [expr {[lindex $right_c $i] + $xi * $capacitance}]
    lset right_r $i [expr {[lindex $right_r $i] + $xi * $resistance}]
  }
  set sum_c [expr {$sum_c + $capacitance}]
  set sum_cc [expr {$sum_cc + $capacitance * $capacitance}]
  set sum_r [expr {$sum_r + $resistance}]
  set sum_rr [expr {$sum_rr + $resistance * $resistance}]
}
close $samples
set count [dict size $rows]

set db_cap 0.0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
    set db_cap [expr {$db_cap + [$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
  }
}

# The fit reads the parasitics that OpenRCX left in the database. Their sum
# is checked against the SPEF written from them, so that the table follows
# what timing reads.
set channel [open $spef r]
set spef_cap 0.0
set cap_unit ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
    set cap_unit [expr {$value * [dict get {FF 1.0 PF 1e3 NF 1e6} [string toupper $unit]]}]
  } elseif {[regexp {^\*D_NET\s+\S+\s+(\S+)} $line -> value]} {
    set spef_cap [expr {$spef_cap + $value}]
  }
}
close $channel
if {$cap_unit eq ""} {
  fail "no *C_UNIT in $spef"
}
set spef_cap [expr {$spef_cap * $cap_unit}]
puts [format "wire capacitance of all nets: %.1f fF in the database, %.1f fF in %s" $db_cap $spef_cap [file tail $spef]]
if {abs($spef_cap - $db_cap) > 1e-3 * $db_cap} {
  fail "the SPEF and the database disagree on the total capacitance"
}

# fit
puts "$count signal nets fitted"
foreach {reason nets} $skipped {
  puts "  skipped: $nets nets, $reason"
}
if {$count < [llength $columns]} {
  fail "$count nets are too few for a fit"
}
# The estimate carries no via capacitance, so capacitance is fitted on the
# layer lengths alone and the layers take the share of the vias.
set layer_count [llength $layers]
lassign [fit_report [submatrix $normal [lsearch -all $columns M*]] [lrange $right_c 0 $layer_count-1] \
  $sum_c $sum_cc $count] capacitance c_error c_r2
lassign [fit_report $normal $right_r $sum_r $sum_rr $count] resistance r_error r_r2
puts [format "R squared: capacitance %.4f, resistance %.4f" $c_r2 $r_r2]
puts [format "%-6s %14s %10s %14s %10s %12s %8s" column "C fF/um" "+-" "R ohm/um" "+-" "signal um" nets]
foreach column $columns c $capacitance ce $c_error r $resistance re $r_error {
  if {$column in $layers} {
    puts [format "%-6s %14.5f %10.5f %14.3f %10.3f %12.1f %8d" $column $c $ce $r $re \
      [dict get $signal_um $column] [dict get $layer_nets $column]]
  } else {
    puts [format "%-6s %14s %10s %14.3f %10.3f  per via" $column - - $r $re]
  }
}

# every fitted layer needs enough nets and a positive figure
set missing {}
foreach layer $fitted_layers {
  set index [lsearch $columns $layer]
  if {[dict get $layer_nets $layer] < $min_nets
      || [lindex $capacitance $index] <= 0.0 || [lindex $resistance $index] <= 0.0} {
    lappend missing $layer
  }
}
if {[llength $missing] > 0} {
  fail "no usable fit for [join $missing {, }] (fewer than $min_nets nets or a zero figure)"
}

# table
set stage_hash ""
if {[file exists $fit_db.hash]} {
  set channel [open $fit_db.hash r]
  set stage_hash ", stage hash [string range [string trim [read $channel]] 0 11]"
  close $channel
}
set commit ""
if {![catch {exec git rev-parse --short HEAD} head]} {
  set commit ", commit $head"
}
set channel [open $fit_out.tmp w]
puts $channel "# generated by flow/tech/fit_rc.tcl from $fit_db$stage_hash$commit, $count signal nets, OpenRCX with rcx_patterns.rules; regenerate with make fit-rc, then make tech"
puts $channel "layer,resistance_ohm_per_um,capacitance_ff_per_um,signal_um,clock_um"
foreach layer $fitted_layers {
  set index [lsearch $columns $layer]
  puts $channel [format "%s,%.6g,%.6g,%.1f,%.1f" $layer [lindex $resistance $index] [lindex $capacitance $index] \
    [dict get $signal_um $layer] [dict get $clock_um $layer]]
}
close $channel
file rename -force $fit_out.tmp $fit_out
puts "wrote $fit_out"
