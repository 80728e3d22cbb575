# clock gate split
# Synthesis gives one gate to each enable, however many registers it has, and
# the tree builder hangs several levels of buffers below a gate with hundreds
# of registers. Its clock pin then arrives far ahead of the registers that
# drive its enable, and the gating check loses that time. Each large gate is
# copied here, once for every group of at most max_sinks registers, the groups
# cut by recursive bisection of the registers' places, and each copy is placed
# at the centre of its group.

proc sink_groups {sinks max_sinks} {
  if {[llength $sinks] <= $max_sinks} {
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
  set index 1
  if {[lindex $xs end] - [lindex $xs 0] < [lindex $ys end] - [lindex $ys 0]} {
    set index 2
  }
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $max_sinks] \
    [sink_groups [lrange $sorted $half end] $max_sinks]]
}

proc split_clock_gates {max_sinks} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [master_of $inst]]} {
      lappend gates $inst
    }
  }

  set copies 0
  set split 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal] && [is_scan_flop [$iterm getInst]]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set groups [sink_groups $sinks $max_sinks]
    if {[llength $groups] < 2} {
      continue
    }
    incr split

    set master [$gate getMaster]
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

      # the first group keeps the synthesized gate
      if {$number == 0} {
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
  puts "clock gates: $split gates with more than $max_sinks registers split, $copies copies added"
}
