# clock gate split
# Synthesis gives one gate to each enable, however many registers it has, and
# the tree builder hangs several levels of buffers below a gate with hundreds
# of registers. Its clock pin then arrives far ahead of the registers that
# drive its enable, and the gating check loses that time. Each large gate is
# copied here, once for every group of at most max_sinks registers within
# max_extent, the groups cut by recursive bisection of the registers' places,
# and each copy is placed
# at the centre of its group. With groups of one leaf cluster, every gate
# drives its registers directly and sits at the bottom of its branch.
# A group is also cut while any of its registers stands more than max_reach
# (Manhattan) from the group's centre, where its gate goes: in route-8 a gate
# of eight registers within a 25 um box stood 34 um from one of them, whose
# clock pin read 72.8 ps of slew at TT in sign-off, while its other seven
# registers, within 12 um of it, read under 60 ps.

# the largest Manhattan distance from the centre of the sinks to one of them
proc sink_reach {sinks} {
  if {[llength $sinks] == 0} {
    return 0.0
  }
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  set reach 0.0
  foreach sink $sinks {
    set reach [expr {max($reach, abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y))}]
  }
  return $reach
}

proc sink_groups {sinks max_sinks max_extent max_reach} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set extent [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
  if {[llength $sinks] <= $max_sinks && $extent <= $max_extent && [sink_reach $sinks] <= $max_reach} {
    return [list $sinks]
  }
  set index 1
  if {[lindex $xs end] - [lindex $xs 0] < [lindex $ys end] - [lindex $ys 0]} {
    set index 2
  }
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_extent $max_reach] \
    [sink_groups [lrange $sorted $half end] $max_sinks $max_extent $max_reach]]
}

# gate cell for a group of registers
proc gate_cell_for {sizes count} {
  foreach {limit cell} $sizes {
    if {$count <= $limit} {
      return $cell
    }
  }
  return [lindex $sizes end]
}

proc split_clock_gates {max_sinks max_extent max_reach sizes} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [master_of $inst]]} {
      lappend gates $inst
    }
  }

  set copies 0
  set split 0
  set plain 0
  set worst_reach 0.0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal] && [is_scan_flop [$iterm getInst]]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set groups [sink_groups $sinks $max_sinks [expr {$max_extent * $dbu}] [expr {$max_reach * $dbu}]]
    # the groups that the count and the box alone would give
    incr plain [llength [sink_groups $sinks $max_sinks [expr {$max_extent * $dbu}] 1e18]]
    foreach group $groups {
      set worst_reach [expr {max($worst_reach, [sink_reach $group] / $dbu)}]
    }
    if {[llength $groups] < 2} {
      $gate swapMaster [$db findMaster [gate_cell_for $sizes [llength $sinks]]]
      continue
    }
    incr split

    set number 0
    foreach group $groups {
      set x 0.0
      set y 0.0
      foreach sink $group {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
      }
      set x [expr {round($x / [llength $group])}]
      set y [expr {round($y / [llength $group])}]

      set master [$db findMaster [gate_cell_for $sizes [llength $group]]]

      # the first group keeps the synthesized gate
      if {$number == 0} {
        $gate swapMaster $master
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr number
        continue
      }

      set name "[$gate getName]_split$number"
      set copy [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_split$number"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr number
      incr copies
    }
  }
  puts "clock gates: $split gates split to at most $max_sinks registers within $max_extent um and $max_reach um of their centre, $copies copies added"
  puts [format "clock gates: %d groups, %d of them for the reach; largest reach %.1f um" \
    [expr {[llength $gates] + $copies}] [expr {[llength $gates] + $copies - $plain}] $worst_reach]
}
