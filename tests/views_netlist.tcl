set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN)
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set netlist $::env(VIEW_NETLIST)
source [file join $::env(TECH_DIR) vt.tcl]
set failures 0

proc check {name ok detail} {
  global failures
  puts [format "%-34s %-56s %s" $name $detail [expr {$ok ? "pass" : "FAIL"}]]
  if {!$ok} {
    incr failures
  }
}

# the corner's kit Liberty, as read by the views
suppress_msg 1212
suppress_msg 1111
set vt_tags [dict create LVT L RVT R SLVT SL]
foreach vt $vt_flavours {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty [file join $platform_dir lib NLDM asap7sc7p5t_[format $group $vt $corner]]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

read_verilog [file join $view_dir $netlist]
check "$netlist link" [link_design $design] $design

# Fill and tap cells have no Liberty and are linked as empty black boxes.
set cells [get_cells *]
set references {}
foreach cell $cells {
  dict lappend references [get_property $cell ref_name] $cell
}
set black_boxes 0
set connected_black_boxes 0
dict for {reference instances} $references {
  if {[llength [get_lib_cells -quiet */$reference]] == 0} {
    incr black_boxes [llength $instances]
    foreach cell $instances {
      if {[llength [get_pins -quiet -of_objects $cell]] > 0} {
        incr connected_black_boxes
      }
    }
  }
}
puts [format "%s: %d instances, %d without Liberty" $netlist [llength $cells] $black_boxes]
check "$netlist black boxes" [expr {$connected_black_boxes == 0}] "$connected_black_boxes with pins"

# every component of the DEF, fill and taps included
set def_components ""
set channel [open $::env(VIEW_DEF) r]
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS (\d+) ;} $line -> def_components]} {
    break
  }
}
close $channel
if {![info exists ::env(VIEW_MODE)]} {
  check "$netlist instances" [expr {[llength $cells] == $def_components}] \
    "[llength $cells], $def_components components in the DEF"
}

if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  check "$netlist Liberty" [expr {$black_boxes == 0}] "$black_boxes instances without a model"

  # parasitics
  read_spef [file join $view_dir $design.spef]
  # Drivers without a load have no wire to annotate: unread input ports,
  # unused macro outputs and the clock tree's load cells.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set log [sta::redirect_string_end]
  if {[regexp {Found (\d+) unannotated drivers} $log -> unannotated]
      && [regexp {Found (\d+) partially unannotated drivers} $log -> partial]} {
    set loaded {}
    foreach line [split $log \n] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      if {[llength [get_ports -quiet $name]] > 0} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      }
      if {[llength $net] == 0} {
        continue
      }
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
        [get_ports -quiet -of_objects $net -filter "direction==output"]]
      if {[llength $loads] > 0} {
        lappend loaded $name
      }
    }
    puts "unannotated drivers with a load: [lrange $loaded 0 9]"
    check "SPEF annotation" [expr {[llength $loaded] == 0 && $partial == 0}] \
      "$unannotated unannotated, [llength $loaded] with a load, $partial in part"
  } else {
    check "SPEF annotation" 0 "report not parsed"
  }

  # hand-off constraints
  sta::redirect_string_begin
  read_sdc [file join $view_dir $design.$mode.sdc]
  set log [sta::redirect_string_end]
  puts $log
  set warnings [regexp -all -line {(Warning|Error)} $log]
  check "$design.$mode.sdc" [expr {$warnings == 0 && [llength [all_clocks]] > 0}] \
    "[llength [all_clocks]] clocks, $warnings warnings"

  # port paths
  foreach {label direction} {"input to register" from "register to output" to} {
    set ports [expr {$direction eq "from" ? [all_inputs -no_clocks] : [all_outputs]}]
    foreach delay {max min} {
      set paths [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
      set worst ""
      foreach path $paths {
        set slack [get_property $path slack]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      check "$mode $label $delay" [expr {$worst ne ""}] \
        [format "%d paths, worst slack %s ps" [llength $paths] [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
    }
  }
  report_checks -from [all_inputs -no_clocks] -path_delay min_max -format end -group_path_count 2
  report_checks -to [all_outputs] -path_delay min_max -format end -group_path_count 2
}

if {$failures > 0} {
  puts "$netlist: $failures checks failed"
  exit 1
}
puts "$netlist: every check passed"
