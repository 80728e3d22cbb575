# Procedures of the ECO on the routed database (flow/scripts/eco.tcl): every
# move swaps a cell for its twin of another threshold flavour, which has the
# same size and the same pin shapes, so that no cell moves and every wire
# stays as the router left it.
#
# The timer's incremental update after a swap can drop the parasitics of the
# nets on the swapped cell (seen on an input port's net: 16.2 ps of delay
# read as 1.2 ps until the parasitics were read again), so the loops read
# the extracted parasitics again at the start of each round.

# flavour tag of a standard cell's master name (R, L or SL), or "" for any
# other master
proc flavour_tag {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> tag]} {
    return $tag
  }
  return ""
}

# tags from slowest to fastest among the flavours that the flow reads
proc flavour_order {} {
  global vt_flavours vt_tags
  set order {}
  foreach tag {R L SL} {
    foreach vt $vt_flavours {
      if {[dict get $vt_tags $vt] eq $tag} {
        lappend order $tag
      }
    }
  }
  return $order
}

# the twin master of the next faster (step 1) or slower (step -1) flavour,
# or "" where there is none or where it is barred
proc flavour_step {master_name step} {
  set tag [flavour_tag $master_name]
  if {$tag eq ""} {
    return ""
  }
  set order [flavour_order]
  set index [lsearch -exact $order $tag]
  set next [expr {$index + $step}]
  if {$index < 0 || $next < 0 || $next >= [llength $order]} {
    return ""
  }
  set twin [regsub {_ASAP7_75t_(R|L|SL)$} $master_name _ASAP7_75t_[lindex $order $next]]
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL"} {
    return ""
  }
  set cell [get_lib_cells -quiet */$twin]
  if {[llength $cell] == 0 || [get_property [lindex $cell 0] dont_use]} {
    return ""
  }
  return $twin
}

# A master's outline, every pin shape and every obstruction on a routing or
# cut layer, as a list that two masters share only if a swap between them
# leaves every wire valid.
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # obstructions on the threshold implant layers differ between flavours by
  # their layer alone, and no wire sees them
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

proc swap_flavour {inst twin} {
  set master [[ord::get_db] findMaster $twin]
  if {[master_shapes [$inst getMaster]] ne [master_shapes $master]} {
    fail "eco: [[$inst getMaster] getName] and $twin differ in outline or pin shapes"
  }
  replace_cell [get_cells [$inst getName]] $twin
}

# Standard-cell instances on a path, endpoint first, without macros and
# without the cells of the clock network ahead of the launching register.
proc path_instances {path_end} {
  set block [ord::get_db_block]
  set insts {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return [lreverse $insts]
}

# worst setup slack, over both corners, of the paths through any signal pin
# of an instance: its inputs too, so that a register's own data and scan
# pins count
proc instance_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# How much later, in picoseconds, the reference register of a clock's port
# budgets (at_mean_arrival in the SDC) is clocked at a corner than that
# corner's mean register arrival. With both corners in one session the SDC
# chooses the register nearest the mean at both, whereas sign-off times each
# corner in a session of its own and chooses the one nearest that corner's
# mean. An input's launch moves with the reference, so the hold slack of an
# input path at the fast corner reads this much better here than in
# sign-off (route-7: 7.7 ps on tc_drain_req).
proc port_reference_offset {corner} {
  set worst 0.0
  foreach key [array names ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    set pin $::clock_arrival::chosen($key)
    lassign [::clock_arrival::measure $clock] name pins means
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $means $corner] || ![dict exists $rising $clock $corner]} {
      fail "eco: no $corner latency for $clock or its port reference [get_full_name $pin]"
    }
    set offset [expr {1e12 * ([dict get $rising $clock $corner] - [dict get $means $corner])}]
    puts [format "eco: port reference of %s at %s: %+.1f ps from the mean register arrival" $clock $corner $offset]
    set worst [expr {max($worst, $offset)}]
  }
  return $worst
}

# Hold: a cell on a failing path at the fast corner takes the next slower
# flavour where every path through it keeps the setup margin afterwards and
# no pin more breaks its slew limit, and the swap is undone where it does
# not. Paths from input ports are held to port_hold_margin, the others to
# hold_margin. The paths are read into names before any swap, since a swap
# frees the timer's path objects. Each round starts with the command
# refresh, which reads the parasitics again. Rounds end when no path fails,
# or when a round makes no swap.
proc hold_swap_keeps {inst setup_margin slew_pins} {
  return [expr {[instance_setup_slack $inst] >= $setup_margin && [llength [slew_violator_pins]] <= $slew_pins}]
}

proc flavour_hold_repair {hold_margin port_hold_margin setup_margin max_rounds refresh} {
  set block [ord::get_db_block]
  set swaps 0
  set tried [dict create]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    {*}$refresh
    set work {}
    set endpoints [dict create]
    # each search frees the path objects of the one before
    foreach {margin from} [list $hold_margin {} $port_hold_margin [list -from [all_inputs]]] {
      foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $margin {*}$from \
                          -group_path_count 1000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {[dict exists $endpoints $endpoint]} {
          continue
        }
        dict set endpoints $endpoint 1
        set names {}
        foreach inst [path_instances $path_end] {
          lappend names [$inst getName]
        }
        lappend work [list $endpoint $names]
      }
    }
    if {[llength $work] == 0} {
      break
    }
    set slew_pins [llength [slew_violator_pins]]
    set round_swaps 0
    foreach item $work {
      lassign $item endpoint names
      foreach name $names {
        set inst [$block findInst $name]
        set master_name [[$inst getMaster] getName]
        set slower [flavour_step $master_name -1]
        if {$slower eq "" || [dict exists $tried $name,$slower]} {
          continue
        }
        dict set tried $name,$slower 1
        swap_flavour $inst $slower
        if {![hold_swap_keeps $inst $setup_margin $slew_pins]} {
          # judged again on freshly read parasitics before it is undone
          {*}$refresh
          if {![hold_swap_keeps $inst $setup_margin $slew_pins]} {
            puts "eco: hold at $endpoint: $name $master_name -> $slower undone, setup [format %.1f [instance_setup_slack $inst]] ps, [llength [slew_violator_pins]] slew pins against $slew_pins"
            swap_flavour $inst $master_name
            continue
          }
        }
        incr round_swaps
        puts "eco: hold at $endpoint: $name $master_name -> $slower"
        break
      }
    }
    incr swaps $round_swaps
    if {$round_swaps == 0} {
      break
    }
  }
  return $swaps
}

# Slew: the driver of each data pin over its slew limit, at either corner,
# takes the next faster flavour while one is left, for up to max_rounds
# rounds, each of which starts with the command refresh. Clock nets are left
# to the tree, whose latency a swap would move.
proc slew_violator_pins {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set log [utl::redirectStringEnd]
  set pins {}
  foreach line [split $log \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+(-[0-9.e]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      fail "eco: slew report line not understood: $line"
    }
  }
  return [lsort -unique $pins]
}

proc flavour_slew_repair {max_rounds refresh} {
  set block [ord::get_db_block]
  set swaps 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    {*}$refresh
    set drivers [dict create]
    foreach pin_name [slew_violator_pins] {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
      if {[llength $net] == 0} {
        continue
      }
      set db_net [sta::sta_to_db_net $net]
      if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
          dict set drivers [$inst getName] $pin_name
        }
      }
    }
    set round_swaps 0
    dict for {name pin_name} $drivers {
      set inst [$block findInst $name]
      set master_name [[$inst getMaster] getName]
      set faster [flavour_step $master_name 1]
      if {$faster eq ""} {
        continue
      }
      swap_flavour $inst $faster
      incr round_swaps
      puts "eco: slew at $pin_name: $name $master_name -> $faster"
    }
    incr swaps $round_swaps
    if {$round_swaps == 0} {
      break
    }
  }
  return $swaps
}

# share of logic cells in the fastest flavour, in percent
proc fastest_flavour_share {} {
  set fastest [lindex [flavour_order] end]
  set logic 0
  set fast 0
  foreach inst [[ord::get_db_block] getInsts] {
    set tag [flavour_tag [[$inst getMaster] getName]]
    if {$tag eq "" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    incr logic
    if {$tag eq $fastest} {
      incr fast
    }
  }
  return [expr {$logic ? 100.0 * $fast / $logic : 0.0}]
}

# signal nets of two pins or more that have no wires
proc signal_nets_without_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# whether a swap to the named twin keeps every wire (swap_flavour fails
# the stage otherwise)
proc twin_keeps_wires {inst twin} {
  return [expr {[master_shapes [$inst getMaster]] eq [master_shapes [[ord::get_db] findMaster $twin]]}]
}

# worst hold slack, over both corners, of the paths through any signal pin
# of an instance
proc instance_hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst hold slack, over both corners, of the paths from input ports
# through (or, at a register's data pins, to) any signal pin of an
# instance, and of all paths through it: the pair {port all}. The second
# stands for the paths between registers wherever it is lower than the
# first, and is otherwise no lower than theirs.
proc instance_hold_split {inst} {
  set port 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND CLOCK} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set to [expr {[$iterm isInputSignal] && [[$inst getMaster] isSequential] ? "-to" : "-through"}]
    foreach path_end [find_timing_paths -path_delay min -from [all_inputs] $to $pin \
                        -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {$slack ne "" && $slack ne "INF" && $slack < $port} {
        set port $slack
      }
    }
  }
  return [list $port [instance_hold_slack $inst]]
}

# Whether a swap keeps hold: paths from input ports keep port_margin (or
# their slack from before, if lower), and the others hold_margin.
proc hold_split_keeps {before after hold_margin port_margin} {
  lassign $before port_before all_before
  lassign $after port_after all_after
  if {$port_after < min($port_before, $port_margin) - 1e-3} {
    return 0
  }
  if {$all_after < $port_after - 1e-3 && $all_after < min($all_before, $hold_margin) - 1e-3} {
    return 0
  }
  return 1
}

proc pin_setup_slack {pin_name} {
  set slack [get_property [get_pins $pin_name] slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

# The register instances whose clock pins a clock net drives.
proc clock_net_registers {net} {
  set regs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && [lsearch -exact $regs $inst] < 0} {
      lappend regs $inst
    }
  }
  return $regs
}

# Worst setup and hold slack of each instance in a list, as a dict.
proc slack_snapshot {insts} {
  set snapshot [dict create]
  foreach inst $insts {
    dict set snapshot [$inst getName] [list [instance_setup_slack $inst] [instance_hold_slack $inst]]
  }
  return $snapshot
}

# A swap that moves the clock of registers keeps where no register on the
# list has worse setup than before and below the setup margin, or worse
# hold than before and below the hold margin, and no pin more breaks its
# slew limit.
proc registers_keep {block snapshot setup_margin hold_margin slew_pins} {
  dict for {name slacks} $snapshot {
    lassign $slacks setup hold
    set inst [$block findInst $name]
    set new_setup [instance_setup_slack $inst]
    set new_hold [instance_hold_slack $inst]
    if {$new_setup < min($setup, $setup_margin) - 1e-3 || $new_hold < min($hold, $hold_margin) - 1e-3} {
      return 0
    }
  }
  return [expr {[llength [slew_violator_pins]] <= $slew_pins}]
}

# Setup, after the resizer's threshold swap, which left cells of slower
# flavours on route-8's failing paths and swapped no register there: every
# cell of a path that still fails at the slow corner, its launching
# and capturing registers among them, takes the next faster flavour where
# the endpoint's slack improves, the paths through the cell keep their
# hold margins as hold_split_keeps judges (input paths port_hold_margin,
# the others hold_margin) and no pin more breaks its slew limit; the swap
# is undone where not. In eco-8 one margin of 9.1 ps for every path refused
# c_wdata[222]'s register at 5.0 ps of hold between registers. Rounds as in
# the hold repair.
proc flavour_setup_repair {hold_margin port_hold_margin max_rounds refresh} {
  set block [ord::get_db_block]
  set swaps 0
  set tried [dict create]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    {*}$refresh
    set work {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                        -group_path_count 1000 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      set names {}
      foreach inst [path_instances $path_end] {
        lappend names [$inst getName]
      }
      # the capturing register, whose setup time counts too
      set capture [sta::sta_to_db_inst [get_cells -of_objects [get_pins $endpoint]]]
      if {$capture ne "NULL" && ![[$capture getMaster] isBlock] && [lsearch -exact $names [$capture getName]] < 0} {
        set names [linsert $names 0 [$capture getName]]
      }
      lappend work [list $endpoint $names]
    }
    if {[llength $work] == 0} {
      break
    }
    set slew_pins [llength [slew_violator_pins]]
    set round_swaps 0
    foreach item $work {
      lassign $item endpoint names
      foreach name $names {
        set inst [$block findInst $name]
        set master_name [[$inst getMaster] getName]
        set faster [flavour_step $master_name 1]
        if {$faster eq "" || [dict exists $tried $name,$faster] || ![twin_keeps_wires $inst $faster]} {
          continue
        }
        dict set tried $name,$faster 1
        set before [pin_setup_slack $endpoint]
        swap_flavour $inst $faster
        set after [pin_setup_slack $endpoint]
        # Every path through the cell keeps the port margin, the larger one,
        # in most swaps; only where it does not are input paths and the
        # others read apart, before and after the swap, since that search
        # takes minutes on this block.
        set keeps_hold [expr {[instance_hold_slack $inst] >= $port_hold_margin - 1e-3}]
        set hold_after [list [instance_hold_slack $inst] [instance_hold_slack $inst]]
        if {$after > $before && !$keeps_hold} {
          swap_flavour $inst $master_name
          set hold_before [instance_hold_split $inst]
          swap_flavour $inst $faster
          set hold_after [instance_hold_split $inst]
          set keeps_hold [hold_split_keeps $hold_before $hold_after $hold_margin $port_hold_margin]
        }
        if {$after <= $before || !$keeps_hold || [llength [slew_violator_pins]] > $slew_pins} {
          puts [format "eco: setup at %s: %s %s -> %s undone, endpoint %.1f -> %.1f ps, hold %.1f ps from ports, %.1f ps in all" \
            $endpoint $name $master_name $faster $before $after {*}$hold_after]
          swap_flavour $inst $master_name
          continue
        }
        incr round_swaps
        puts [format "eco: setup at %s: %s %s -> %s, endpoint %.1f -> %.1f ps" $endpoint $name $master_name $faster $before $after]
      }
    }
    incr swaps $round_swaps
    if {$round_swaps == 0} {
      break
    }
  }
  return $swaps
}

# Setup by skew: the driver of a failing capturing register's clock net (a
# leaf buffer or a clock gate) takes the next slower flavour, which clocks
# that leaf's registers a little later, where the endpoint's slack improves
# and every register of the leaf keeps its margins as registers_keep
# judges; the swap is undone where not.
proc flavour_skew_repair {setup_margin hold_margin max_rounds refresh} {
  set block [ord::get_db_block]
  set swaps 0
  set tried [dict create]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    {*}$refresh
    set work {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                        -group_path_count 1000 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      set capture [sta::sta_to_db_inst [get_cells -of_objects [get_pins $endpoint]]]
      if {$capture eq "NULL" || [[$capture getMaster] isBlock]} {
        continue
      }
      foreach iterm [$capture getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$iterm isOutputSignal]} {
          continue
        }
        set driver [driver_of $net]
        if {$driver ne ""} {
          lappend work [list $endpoint [[$driver getInst] getName] [$net getName]]
        }
      }
    }
    if {[llength $work] == 0} {
      break
    }
    set slew_pins [llength [slew_violator_pins]]
    set round_swaps 0
    foreach item $work {
      lassign $item endpoint name net_name
      set inst [$block findInst $name]
      set master_name [[$inst getMaster] getName]
      set slower [flavour_step $master_name -1]
      if {$slower eq "" || [dict exists $tried $name,$slower] || ![twin_keeps_wires $inst $slower]} {
        continue
      }
      dict set tried $name,$slower 1
      set snapshot [slack_snapshot [clock_net_registers [$block findNet $net_name]]]
      set before [pin_setup_slack $endpoint]
      swap_flavour $inst $slower
      set after [pin_setup_slack $endpoint]
      if {$after <= $before || ![registers_keep $block $snapshot $setup_margin $hold_margin $slew_pins]} {
        puts [format "eco: skew at %s: %s %s -> %s undone, endpoint %.1f -> %.1f ps" \
          $endpoint $name $master_name $slower $before $after]
        swap_flavour $inst $master_name
        continue
      }
      incr round_swaps
      puts [format "eco: skew at %s: %s %s -> %s, endpoint %.1f -> %.1f ps, %d registers on %s" \
        $endpoint $name $master_name $slower $before $after [dict size $snapshot] $net_name]
    }
    incr swaps $round_swaps
    if {$round_swaps == 0} {
      break
    }
  }
  return $swaps
}

# Clock slew: the driver of register clock pins whose slew at the slow
# corner exceeds limit_ps takes the next faster flavour, where every
# register on its net keeps its margins as registers_keep judges. The limit
# is sign-off's clock slew limit, which holds at the typical corner, scaled
# to the slow corner (designs/rru/eco.tcl).
proc flavour_clock_slew_repair {limit_ps setup_margin hold_margin max_rounds refresh} {
  set block [ord::get_db_block]
  set swaps 0
  set tried [dict create]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    {*}$refresh
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew <= $limit_ps} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net eq "NULL"} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set name [[$driver getInst] getName]
      if {![dict exists $drivers $name] || [lindex [dict get $drivers $name] 1] < $slew} {
        dict set drivers $name [list [$net getName] $slew]
      }
    }
    if {[dict size $drivers] == 0} {
      break
    }
    set slew_pins [llength [slew_violator_pins]]
    set round_swaps 0
    dict for {name item} $drivers {
      lassign $item net_name slew
      set inst [$block findInst $name]
      set master_name [[$inst getMaster] getName]
      set faster [flavour_step $master_name 1]
      if {$faster eq "" || [dict exists $tried $name,$faster] || ![twin_keeps_wires $inst $faster]} {
        continue
      }
      dict set tried $name,$faster 1
      set snapshot [slack_snapshot [clock_net_registers [$block findNet $net_name]]]
      swap_flavour $inst $faster
      if {![registers_keep $block $snapshot $setup_margin $hold_margin $slew_pins]} {
        puts [format "eco: clock slew %.1f ps on %s: %s %s -> %s undone" $slew $net_name $name $master_name $faster]
        swap_flavour $inst $master_name
        continue
      }
      incr round_swaps
      puts [format "eco: clock slew %.1f ps on %s: %s %s -> %s, %d registers" $slew $net_name $name $master_name $faster [dict size $snapshot]]
    }
    incr swaps $round_swaps
    if {$round_swaps == 0} {
      break
    }
  }
  return $swaps
}
