source [file join [file dirname [info script]] load.tcl]

load_stage 2_3_tap

source [file join $design_dir pdn.tcl]
pdngen -failed_via_report [file join $report_dir pdn_failed_vias.rpt]

# Supply stacks near macro pin edges
# A design that sets pin_edge_stack_keepout_um (designs/DESIGN/pdn.tcl), as
# pairs of a master name pattern and a distance in um, loses every supply via
# stack whose centre lies inside a macro within the distance of the first
# matching pattern from an edge holding its signal pins. The stacks put a pad on each
# routing layer across the wires that reach the pins. A stack is named by
# its vias whose bottom layer is at or below pin_edge_stack_top_layer, the
# top signal layer; every via and pad at the same centre goes with it.
proc remove_pin_edge_stacks {keepouts top_layer_name} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set top_level [[$tech findLayer $top_layer_name] getRoutingLevel]
  set regions {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set keepout ""
    foreach {pattern keepout_um} $keepouts {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        set keepout [expr {round($keepout_um * $dbu)}]
        break
      }
    }
    if {$keepout eq ""} {
      fail "pin_edge_stack_keepout_um gives no keep-out for [[$inst getMaster] getName]"
    }
    set box [$inst getBBox]
    set xl [$box xMin]
    set yl [$box yMin]
    set xh [$box xMax]
    set yh [$box yMax]
    set edges {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMin] == $xl} { dict set edges W 1 }
      if {[$pin xMax] == $xh} { dict set edges E 1 }
      if {[$pin yMin] == $yl} { dict set edges S 1 }
      if {[$pin yMax] == $yh} { dict set edges N 1 }
    }
    foreach edge [dict keys $edges] {
      switch $edge {
        W { set region [list $xl $yl [expr {$xl + $keepout}] $yh] }
        E { set region [list [expr {$xh - $keepout}] $yl $xh $yh] }
        S { set region [list $xl $yl $xh [expr {$yl + $keepout}]] }
        N { set region [list $xl [expr {$yh - $keepout}] $xh $yh] }
      }
      lappend regions [list [$inst getName] $edge $region]
    }
  }
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set vias {}
    set stacks {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        # pads that the stack leaves on its layers are shapes of their own
        set level ""
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          set level [[$via getBottomLayer] getRoutingLevel]
        }
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        foreach entry $regions {
          lassign [lindex $entry 2] rxl ryl rxh ryh
          if {$x > $rxl && $x < $rxh && $y > $ryl && $y < $ryh} {
            lappend vias [list $x $y $sbox]
            if {$level ne "" && $level <= $top_level} {
              dict set stacks "$x,$y" 1
            }
            break
          }
        }
      }
    }
    foreach entry $vias {
      lassign $entry x y sbox
      if {[dict exists $stacks "$x,$y"]} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
    puts "[$net getName]: [dict size $stacks] stacks near macro pin edges removed"
  }
  foreach entry $regions {
    lassign $entry name edge region
    puts "stack keep-out: $name $edge edge, [lmap v $region {format %.3f [expr {double($v) / $dbu}]}]"
  }
  puts "$removed vias and pads removed from supply stacks near macro pin edges"
  if {[llength $regions] > 0 && $removed == 0} {
    fail "pin_edge_stack_keepout_um is set, but no stack lies within it"
  }
}
if {[info exists pin_edge_stack_keepout_um]} {
  remove_pin_edge_stacks $pin_edge_stack_keepout_um $pin_edge_stack_top_layer
}

# supply check
set problems 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[catch {check_power_grid -net $name -error_file [file join $report_dir grid_$name.rpt]} message]} {
    puts "$name: $message"
    incr problems
  }
}
if {$problems > 0} {
  fail "$problems supply nets fail the grid check"
}
check_supplies "the power grid"

save_stage 2_floorplan
