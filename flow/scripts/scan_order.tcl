# scan chain order after the clock tree
# The chains are stitched by location before the tree exists, so neighbours
# in a chain often sit on different leaves, and the skew between them shows
# up as hold misses at SI. Once the tree is built, each chain is reordered so
# that the flops of one leaf follow each other, and leaves follow the mean of
# their flops' places in the stitched order. The last flop stays last, since
# the stitching chose it off every synchronizer first stage.

# The scan input fed from a net, found through buffers, since repair and
# hold fixing may have put some between a QN and the next SI.
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [master_of $inst]]
        && ![string match scan_output_* [$inst getName]]} {
      set found [next_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc chain_flops {head_net} {
  set flops {}
  set net $head_net
  while {$net ne "NULL"} {
    set next [next_scan_input $net]
    if {$next eq ""} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

proc qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_QN]
    $iterm connect $net
  }
  return $net
}

proc reorder_scan_chains {report_path order_path} {
  set block [ord::get_db_block]
  set channel [open $report_path r]
  set lines [split [string trim [read $channel]] \n]
  close $channel

  set out [open $order_path.tmp w]
  puts $out [lindex $lines 0]
  set hops_before 0
  set hops_after 0
  foreach line [lrange $lines 1 end] {
    lassign $line index root length parity
    set head_buffer [$block findInst scan_input_$index]
    if {$head_buffer eq "NULL"} {
      fail "no scan_input_$index buffer"
    }
    set head_net [[$head_buffer findITerm Y] getNet]
    set flops [chain_flops $head_net]
    if {[llength $flops] != $length} {
      fail "chain $index: [llength $flops] flops traced, $length stitched"
    }

    set last [lindex $flops end]
    set leaves [dict create]
    set position 0
    set previous_leaf ""
    foreach inst [lrange $flops 0 end-1] {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend leaves $leaf [list $position $inst]
      if {$leaf ne $previous_leaf} {
        incr hops_before
      }
      set previous_leaf $leaf
      incr position
    }
    set keyed {}
    dict for {leaf members} $leaves {
      set sum 0.0
      foreach member $members {
        set sum [expr {$sum + [lindex $member 0]}]
      }
      lappend keyed [list [expr {$sum / [llength $members]}] $members]
    }
    set order {}
    foreach item [lsort -real -index 0 $keyed] {
      foreach member [lindex $item 1] {
        lappend order [lindex $member 1]
      }
    }
    lappend order $last

    set previous $head_net
    set previous_leaf ""
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [qn_net $inst]
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$leaf ne $previous_leaf} {
        incr hops_after
      }
      set previous_leaf $leaf
    }
    set out_buffer [$block findInst scan_output_$index]
    set a [$out_buffer findITerm A]
    $a disconnect
    $a connect $previous

    puts $out [format "%-6d %-10s %7d %7d  %-50s %s" $index $root $length $parity \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  close $out
  file rename -force $order_path.tmp $order_path

  # buffers left driving nothing
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [master_of $inst]] || [string match scan_* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set found 1
      }
    }
  }
  puts "scan order: leaf changes along the chains $hops_before before, $hops_after after; $removed idle buffers removed"
}
