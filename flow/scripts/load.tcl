set platform_dir $::env(PLATFORM_DIR)
set tech_dir $::env(TECH_DIR)
set design_dir $::env(DESIGN_DIR)
set build_dir $::env(BUILD_DIR)
set report_dir [file join $build_dir reports]
file mkdir $report_dir

source [file join $tech_dir vt.tcl]
source [file join $tech_dir guard_bands.tcl]
set vt_tags [dict create LVT L RVT R SLVT SL]
set primary_tag [dict get $vt_tags [lindex $vt_flavours 0]]

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

proc read_lines {path} {
  set channel [open $path r]
  set lines {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}

proc read_views {} {
  global platform_dir vt_flavours vt_tags

  # the kit's own Liberty: arcs from output pins, and the RVT FF SIMPLE view
  # of a later release whose XOR and half-adder arcs differ from SS
  suppress_message STA 1212
  suppress_message STA 1111

  read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
  foreach vt $vt_flavours {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef]
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }

  # macros have one typical view, read for both corners
  define_corners slow fast
  foreach {corner kit_corner} {slow SS fast FF} {
    foreach vt $vt_flavours {
      foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                     OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib} {
        read_liberty -corner $corner \
          [file join $platform_dir lib NLDM asap7sc7p5t_[format $group $vt $kit_corner]]
      }
    }
    foreach lib $::env(MACRO_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

# Every warning printed while the SDC is read fails the stage, so a
# constraint whose object query matches nothing never passes silently.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(FLOW_SDC)
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
  if {[llength $warnings] > 0} {
    fail "[llength $warnings] warnings while reading $::env(FLOW_SDC)"
  }
}

# OpenRCX takes via resistance from the technology, which has none, so the
# set-up's via figures go onto the cut layers before each extraction.
proc extract_routed_parasitics {spef} {
  global tech_dir platform_dir
  set channel [open [file join $tech_dir layer_rc.tcl] r]
  set cuts 0
  foreach {line via kohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $channel]] {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
  close $channel
  if {$cuts == 0} {
    fail "no via resistance in [file join $tech_dir layer_rc.tcl]"
  }
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef
}

proc set_parasitic_estimates {} {
  global tech_dir design_dir setup_guard_band
  source [file join $tech_dir layer_rc.tcl]
  source [file join $design_dir place.tcl]
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc apply_dont_use {} {
  global tech_dir
  set_dont_use [read_lines [file join $tech_dir dont_use.txt]]
  # scan flops are never mapped, but repair may size those in the design
  unset_dont_use [read_lines [file join $tech_dir scan_sizes.txt]]
}

proc load_stage {name} {
  global build_dir
  read_views
  read_db [file join $build_dir $name.odb]
  read_constraints
  set_parasitic_estimates
  apply_dont_use
}

proc save_stage {name} {
  global build_dir
  write_db [file join $build_dir $name.odb]
}

# The flow SDC sets no timing from the scan enable port, so the SE pins of scan flops and
# clock gates are the only endpoints left unconstrained on purpose.
proc without_scan_enable_pins {log} {
  set kept {}
  foreach line [split $log \n] {
    if {[regexp {unconstrained endpoints\.$} $line] || [regexp {^\s+\S+/SE$} $line]} {
      continue
    }
    lappend kept $line
  }
  return [join $kept \n]
}

# Unconstrained endpoints, unclocked registers, missing port delays and
# combinational loops all stop the flow.
proc check_constraints {stage} {
  global report_dir
  utl::redirectStringBegin
  check_setup -verbose
  set log [without_scan_enable_pins [utl::redirectStringEnd]]
  set channel [open [file join $report_dir $stage.check_setup.rpt] w]
  puts $channel $log
  close $channel
  if {[string trim $log] ne ""} {
    puts $log
    fail "check_setup reports problems, see reports/$stage.check_setup.rpt"
  }
}

# Cells added since the last global_connect get their supplies here, and any
# supply pin still without a net stops the flow.
proc check_supplies {stage} {
  global_connect
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    fail "$unconnected supply pins without a net after $stage"
  }
}

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Worst setup slack and TNS for each clock at the slow corner, and the worst
# paths with their depth and cells, written to reports/STAGE_timing.rpt.
proc report_stage_timing {stage {count 20}} {
  global report_dir
  set channel [open [file join $report_dir ${stage}_timing.rpt] w]
  set summary {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_delay max -corner slow -path_group $name \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    foreach path_end $ends {
      set tns [expr {$tns + [get_property $path_end slack]}]
    }
    set worst [find_timing_paths -path_delay max -corner slow -path_group $name -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    dict set summary $name $wns
    set line [format "%-10s period %8.1f ps  worst setup slack %8.1f ps  TNS %10.1f ps  failing endpoints %d" \
      $name [get_property $clock period] $wns $tns [llength $ends]]
    puts $line
    puts $channel $line
  }
  puts $channel ""
  puts $channel [format "%-9s %-6s %-50s %-50s %s" slack levels startpoint endpoint cells]
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $count -sort_by_slack] {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        lappend cells [get_property [get_cells -of_objects $pin] ref_name]
      }
    }
    set levels [expr {[llength $cells] - 1}]
    puts $channel [format "%-9.1f %-6d %-50s %-50s %s" [get_property $path_end slack] $levels \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
      [join [lrange $cells 0 end] " "]]
  }
  close $channel
  return $summary
}
