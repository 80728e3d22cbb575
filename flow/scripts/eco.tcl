source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] eco_flavour.tcl]

# Timing, slew and hold ECO on the routed database, against the extracted
# wires of both corners. Every move swaps a cell for its twin of another
# threshold flavour (flow/scripts/eco_flavour.tcl), which keeps the cell's
# place and pin shapes, so every wire stays as the router left it: the
# router could not route an ECO that moved cells on this block (eco-2 and
# eco-3, runs/eco-probe.rst; that ECO is kept in flow/retired). Reads
# 5_route, writes 5_3_eco_repair, whose masters flow/scripts/eco_apply.tcl
# puts onto 5_route as 5_3_eco.

set ::clock_tree_built 1
load_stage 5_route
source [file join $design_dir route.tcl]
source [file join $design_dir eco.tcl]
set block [ord::get_db_block]

# parasitics of the routed wires, for each corner
extract_routed_parasitics [file join $build_dir 5_3_eco_routed.spef]
# Swaps keep every wire, so the extracted parasitics stay exact and are read
# again whenever the timer's incremental update may have dropped some.
proc read_routed_parasitics {} {
  global build_dir
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $build_dir 5_3_eco_routed.spef]
  }
}
read_routed_parasitics
report_corner_timing 5_3_eco_before_repair

# Each instance's master and place, and each net's pins, before the repair.
proc eco_snapshot {block} {
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [master_of $inst] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

lassign [eco_snapshot $block] insts_before nets_before
set open_before [signal_nets_without_wires]

# A swap marks its nets dirty in the global router, which must be running:
# without it the first swap stopped the session (signal 11 in
# GlobalRouter::addDirtyNet). The repair's timing updates route the dirty
# nets again in the global router, which takes their wires off, so this
# session only chooses the swaps: flow/scripts/eco_apply.tcl puts them onto
# the routed database.
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_bottom_layer-$route_top_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental


# setup: the resizer's own threshold swap, and no other move
repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin_ps \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down \
  -skip_last_gasp -repair_tns $eco_repair_tns_percent -max_iterations $eco_repair_max_iterations -verbose
set port_hold_margin_ps [expr {$eco_hold_margin_ps + [port_reference_offset fast]}]
# what the resizer left: failing paths' cells and registers, then the
# capturing leaf's clock driver, then the drivers of slow clock pins
set setup_swaps [flavour_setup_repair $eco_hold_margin_ps $port_hold_margin_ps $eco_setup_rounds read_routed_parasitics]
set skew_swaps [flavour_skew_repair $eco_setup_margin_ps $port_hold_margin_ps $eco_skew_rounds read_routed_parasitics]
set clock_slew_swaps [flavour_clock_slew_repair $eco_clock_slew_slow_ps $eco_setup_margin_ps $port_hold_margin_ps \
                        $eco_clock_slew_rounds read_routed_parasitics]
set slew_swaps [flavour_slew_repair $eco_slew_rounds read_routed_parasitics]
set hold_swaps [flavour_hold_repair $eco_hold_margin_ps $port_hold_margin_ps $eco_setup_margin_ps $eco_hold_rounds read_routed_parasitics]
read_routed_parasitics

# Every change must be a swap between flavour twins: no cell added,
# removed or moved, and no net with other pins.
lassign [eco_snapshot $block] insts_after nets_after
if {[dict size $insts_after] != [dict size $insts_before]} {
  fail "eco: [dict size $insts_before] instances before the repair, [dict size $insts_after] after"
}
set swapped 0
dict for {name state} $insts_after {
  if {![dict exists $insts_before $name]} {
    fail "eco: $name is new"
  }
  lassign [dict get $insts_before $name] master location orient
  lassign $state new_master new_location new_orient
  if {$location ne $new_location || $orient ne $new_orient} {
    fail "eco: $name moved"
  }
  if {$master ne $new_master} {
    if {[flavour_tag $master] eq "" || [regsub {_ASAP7_75t_(R|L|SL)$} $master ""] ne [regsub {_ASAP7_75t_(R|L|SL)$} $new_master ""]} {
      fail "eco: $name changed from $master to $new_master, which is no flavour twin"
    }
    incr swapped
  }
}
if {$nets_after ne $nets_before} {
  fail "eco: the nets' pins changed"
}
puts "eco: [signal_nets_without_wires] signal nets without wires in this session, $open_before before the repair"
set share [fastest_flavour_share]
if {$share > $slvt_max_percent} {
  fail "eco: [format %.1f $share]% of logic cells in the fastest flavour, at most $slvt_max_percent% allowed"
}
puts "eco: $swapped cells changed flavour ($setup_swaps for setup after the resizer, $skew_swaps for skew, $clock_slew_swaps for clock slew, $slew_swaps for slew, $hold_swaps for hold), no cell moved; [format %.1f $share]% of logic cells in the fastest flavour"

save_stage 5_3_eco_repair
report_corner_timing 5_3_eco_repair
