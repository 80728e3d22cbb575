set design_dir designs/rru
set placed_db $::env(CHECK_DB)
set floorplan_db [file join [file dirname $placed_db] 2_floorplan.odb]

set failures 0
proc figure {name value limit ok} {
  global failures
  if {$ok} {
    set verdict pass
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "%-44s %-24s %-30s %s" $name $value $limit $verdict]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# utilization at the floorplan
# Synthesized cells with scan and the macros over the core, taps left out.
# The outline is fixed at freeze, so later RTL raises this figure; the upper
# bound is the plan's.
set fp [odb::dbDatabase_create]
odb::read_db $fp $floorplan_db
set fp_block [[$fp getChip] getBlock]
set used 0.0
foreach inst [$fp_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$fp_block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
figure "utilization at the floorplan" [format "%.2f %%" $utilization] "51.0 to 55.0 %" \
  [expr {$utilization >= 51.0 && $utilization <= 55.0}]

read_db $placed_db
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "checking $placed_db"

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
figure "die aspect ratio" [format "%.4f" $ratio] "1.5 within 1 %" [expr {abs($ratio / 1.5 - 1) <= 0.01}]
set ratio [expr {double([$core dx]) / [$core dy]}]
figure "core aspect ratio" [format "%.4f" $ratio] "1.5 within 1 %" [expr {abs($ratio / 1.5 - 1) <= 0.01}]

# macro regions and orientations
# Rows flush with the north and south core edges, each pair facing its pin
# edges across a channel of about 10 um, the north row flipped so that its
# inputs face the middle band, and the bus column free of macros.
set dbu [$block getDbUnitsPerMicron]
set column_centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
set column_west [expr {round($column_centre - 15.0 * $dbu)}]
set column_east [expr {round($column_centre + 15.0 * $dbu)}]
set column [list $column_west [$core yMin] $column_east [$core yMax]]
set expected {
  fakeram7_64x256 *u_ckpt?u_working?*      north west R180
  fakeram7_64x256 *u_ckpt?u_committed?*    north west MX
  fakeram_256x64  *u_lookup?u_log?u_log0_low?*  north east R180
  fakeram_256x64  *u_lookup?u_log?u_log0_high?* north east MX
  fakeram7_128x64 *u_ckpt?u_undo_low?*     south west MY
  fakeram7_128x64 *u_ckpt?u_undo_high?*    south west R0
  fakeram_256x64  *u_lookup?u_log?u_log1_low?*  south east MY
  fakeram_256x64  *u_lookup?u_log?u_log1_high?* south east R0
  fakeram7_256x34 *u_tokens?u_record_low?* south east MY
  fakeram7_256x34 *u_tokens?u_record_high?* south east R0
}
set row_height [expr {round(0.27 * $dbu)}]
set macros {}
foreach {master_name pattern row side orient} $expected {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    figure "macro $pattern" "[llength $found] found" "exactly one" 0
    continue
  }
  set inst [lindex $found 0]
  lappend macros $inst
  set box [$inst getBBox]
  if {[$core yMax] - [$box yMax] < $row_height} {
    set actual_row north
  } elseif {[$box yMin] - [$core yMin] < $row_height} {
    set actual_row south
  } else {
    set actual_row middle
  }
  if {[$box xMax] <= $column_west} {
    set actual_side west
  } elseif {[$box xMin] >= $column_east} {
    set actual_side east
  } else {
    set actual_side column
  }
  set strip [microns [expr {min([$box xMin] - [$core xMin], [$core xMax] - [$box xMax])}]]
  set status [expr {[$inst isFixed] ? "" : " not fixed"}]
  figure "macro [$inst getName]" "$actual_row $actual_side [$inst getOrient]$status" "$row $side $orient" \
    [expr {$actual_row eq $row && $actual_side eq $side && [$inst getOrient] eq $orient && $strip >= 14.0 && [$inst isFixed]}]
}

# pin edges of each pair face each other across the channel
foreach {first second} {0 1 2 3 4 5 6 7 8 9} {
  set a [lindex $macros $first]
  set b [lindex $macros $second]
  if {$a eq "" || $b eq ""} {
    continue
  }
  set channel [microns [expr {[[$b getBBox] xMin] - [[$a getBBox] xMax]}]]
  figure "channel [lindex [split [$a getName] .] end-1] to [lindex [split [$b getName] .] end-1]" \
    [format "%.2f um" $channel] "9 to 11 um" [expr {$channel >= 9.0 && $channel <= 11.0}]
}

# supply stacks at the pin edges
# The macro grid's stacks sit under every M9 strap that crosses a macro, and
# one 0.5 um inside a pin edge kept router violations there (route-4).
set worst_clearance ""
set worst_macro ""
foreach inst $macros {
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] in {R180 MY}}]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
          continue
        }
        if {[$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax]} {
          continue
        }
        if {$pins_east} {
          set clearance [microns [expr {[$box xMax] - [$wire xMax]}]]
        } else {
          set clearance [microns [expr {[$wire xMin] - [$box xMin]}]]
        }
        if {$worst_clearance eq "" || $clearance < $worst_clearance} {
          set worst_clearance $clearance
          set worst_macro [lindex [split [$inst getName] .] end-1]
        }
      }
    }
  }
}
if {$worst_clearance eq ""} {
  figure "M9 strap clearance at pin edges" "no strap found" "at least 1.2 um" 0
} else {
  figure "M9 strap clearance at pin edges" [format "%.2f um at %s" $worst_clearance $worst_macro] \
    "at least 1.2 um" [expr {$worst_clearance >= 1.2}]
}

# keep-outs
set in_halo 0
set in_column 0
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    figure "halo of [$inst getName]" none "set at the floorplan" 0
    continue
  }
  lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  if {[overlaps [corners $box] $column]} {
    incr in_column
  }
}
set rows_in_halo 0
foreach row [$block getRows] {
  foreach keepout $boxes {
    if {[overlaps [corners [$row getBBox]] $keepout]} {
      incr rows_in_halo
      break
    }
  }
}
figure "rows inside macro halos" $rows_in_halo 0 [expr {$rows_in_halo == 0}]

set unplaced 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [corners [$inst getBBox]]
  foreach keepout $boxes {
    if {[overlaps $box $keepout]} {
      incr in_halo
      break
    }
  }
}

# Global placement leaves cells over the halos, which have no rows, and
# legalization moves them out. Cells in halos are judged once the database
# is legal.
if {![catch {check_placement}]} {
  figure "cells inside macro halos" $in_halo 0 [expr {$in_halo == 0}]
} else {
  puts [format "%-44s %s" "cells over macro halos before legalization" $in_halo]
}
figure "macros inside the bus column" $in_column 0 [expr {$in_column == 0}]
figure "unplaced instances" "$unplaced of $cells" 0 [expr {$unplaced == 0}]

# ports
set edge_rules {
  west  {M4 M6} {dma_* ck_* rw_* reg_* core_clk core_rst_n}
  east  {M4 M6} {tl_* tc_* pr_*}
  north {M5 M7} {fab_rr_in* fab_clk}
  south {M5 M7} {fab_rr_out* scan_*}
}
set wrong_edge {}
set wrong_layer {}
set bus_low {}
set bus_high {}
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set rule_edge ""
  foreach {edge layers patterns} $edge_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule_edge $edge
        set rule_layers $layers
      }
    }
  }
  set pins [$bterm getBPins]
  if {$rule_edge eq "" || [llength $pins] != 1} {
    lappend wrong_edge $name
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  switch $rule_edge {
    west  { set on_edge [expr {[$shape xMin] == [$die xMin]}] }
    east  { set on_edge [expr {[$shape xMax] == [$die xMax]}] }
    north { set on_edge [expr {[$shape yMax] == [$die yMax]}] }
    south { set on_edge [expr {[$shape yMin] == [$die yMin]}] }
  }
  if {!$on_edge} {
    lappend wrong_edge $name
  }
  if {[[$shape getTechLayer] getName] ni $rule_layers} {
    lappend wrong_layer $name
  }
  if {[string match fab_rr_* $name]} {
    lappend bus_low [$shape xMin]
    lappend bus_high [$shape xMax]
  }
}
figure "ports on the wrong edge" "[llength $wrong_edge] of $ports" 0 [expr {[llength $wrong_edge] == 0}]
if {[llength $wrong_edge] > 0} {
  puts "  [lrange [lsort -dictionary $wrong_edge] 0 9]"
}
figure "ports on the wrong layer" "[llength $wrong_layer] of $ports" 0 [expr {[llength $wrong_layer] == 0}]
if {[llength $wrong_layer] > 0} {
  puts "  [lrange [lsort -dictionary $wrong_layer] 0 9]"
}
if {[llength $bus_low] > 0} {
  set offset [microns [expr {([tcl::mathfunc::min {*}$bus_low] + [tcl::mathfunc::max {*}$bus_high]) / 2.0 - $column_centre}]]
  figure "bus pins centre to column centre" [format "%.2f um" $offset] "within 1 um" [expr {abs($offset) <= 1.0}]
}

# routing layers in the flow settings
set settings [interp create]
$settings eval {array set setup_guard_band {place 0 cts 0 global_route 0 signoff 0}}
$settings eval [list source [file join $design_dir place.tcl]]
set signal_layers [$settings eval {set signal_layers}]
set clock_layers [$settings eval {set clock_layers}]
interp delete $settings
set allowed {M2 M3 M4 M5 M6 M7}
figure "signal routing layers" [join $signal_layers -] "within M2-M7" \
  [expr {[lindex $signal_layers 0] in $allowed && [lindex $signal_layers 1] in $allowed}]
figure "clock routing layers" [join $clock_layers -] "within M2-M7" \
  [expr {[lindex $clock_layers 0] in $allowed && [lindex $clock_layers 1] in $allowed}]

# scan
# Every register is a scan flop whose SE comes, through buffers only, from
# the port that drives the clock gates' test enable. Chains are stitched after
# placement, so until then a flop whose SI comes from its own QN is counted
# but not failed.
proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} {
      return $source
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

set enable_ports {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set source [driver_through_buffers [[$inst findITerm SE] getNet]]
    if {$source ni $enable_ports} {
      lappend enable_ports $source
    }
  }
}
set enable_port [expr {[llength $enable_ports] == 1 ? [lindex $enable_ports 0] : ""}]
figure "scan enable port" [expr {$enable_port eq "" ? "[llength $enable_ports] sources" : $enable_port}] \
  "one port" [expr {$enable_port ne "" && [$block findBTerm $enable_port] ne "NULL"}]
set scan_flops 0
set plain_flops 0
set wrong_enable 0
set unstitched 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    incr plain_flops
  } elseif {[string match SDF* $master_name]} {
    incr scan_flops
    if {[driver_through_buffers [[$inst findITerm SE] getNet]] ne $enable_port} {
      incr wrong_enable
    }
    if {[driver_through_buffers [[$inst findITerm SI] getNet]] eq $inst} {
      incr unstitched
    }
  }
}
figure "registers without scan" $plain_flops 0 [expr {$plain_flops == 0}]
figure "scan flops" $scan_flops "more than 0" [expr {$scan_flops > 0}]
figure "scan flops with SE off the enable" $wrong_enable 0 [expr {$wrong_enable == 0}]
puts [format "%-44s %s" "scan flops not yet in a chain" $unstitched]

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
