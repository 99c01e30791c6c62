source flow/kit.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $threads

# LIBRARIES
proc read_libraries {corners} {
  # The kit's Liberty has timing groups on output pins, which OpenSTA reports
  # line by line and ignores.
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    set files [kit_libs $corner]
    if {[info exists ::corner_macro_libs]} {
      lappend files {*}[dict get $::corner_macro_libs $corner]
    } else {
      lappend files {*}$::macro_libs
    }
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
}

proc read_lefs {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# STAGES
proc load_stage {name corners {mode ""}} {
  read_libraries $corners
  read_db $::out/$name.odb
  set_dont_use $::dont_use
  read_mode $mode
  source $::rc_script
  set_wire_rc -clock -layer M5
}

proc read_mode {{mode ""}} {
  if {$mode eq ""} { set mode $::main_mode }
  read_sdc [dict get $::sdc_files $mode]
}

# Repair skips nets that case analysis holds, and hold repair needs the shift
# paths, so the test enable is released for the repair commands only. It gets
# the shift mode's minimum input delay, so its own tree is repaired for hold,
# and no maximum. At the top the clock gates sit some 500 ps ahead of the
# mean register clock, and a maximum there sent setup repair after SE pins
# that only the 10 ns shift clock times.
proc with_test_enable_free {script} {
  set held {}
  foreach port $::test_enable_ports {
    if {[llength [get_ports -quiet $port]]} {
      unset_case_analysis [get_ports $port]
      set outside [at_mean_arrival [get_name [lindex [all_clocks] 0]]]
      set_input_delay {*}$outside -min 0 [get_ports $port]
      lappend held $port
    }
  }
  uplevel 1 $script
  foreach port $held {
    set_case_analysis 0 [get_ports $port]
  }
}

# Options of repair_design that a level sets for a stage: a longest wire
# before a repeater, and margins on the slew and load limits.
proc repair_design_options {settings} {
  upvar #0 $settings stage
  set options {}
  foreach {key flag} {max_wire_length -max_wire_length slew_margin -slew_margin cap_margin -cap_margin} {
    if {[info exists stage($key)]} { lappend options $flag $stage($key) }
  }
  return $options
}

# Every net of the clock network: from each clock port forward through the
# buffers, inverters and clock gates of the tree, up to the register and
# macro clock pins.
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set found [dict create]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $found $net]} continue
    dict set found $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV|ICG)} $master] && ![$iterm isOutputSignal]} {
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return [dict keys $found]
}

proc save_stage {name} {
  global_connect
  write_db $::out/$name.odb
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no cell $name in the loaded LEFs" }
  return $master
}

# REPORTS
proc report_stage {name} {
  set file $::reports/$name.rpt
  file delete $file
  foreach command {
    report_design_area
    report_cell_usage
    {report_tns -digits 1}
    {report_wns -digits 1}
    {report_worst_slack -max -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    {report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap input_pins fanout} -digits 1}
  } {
    tee -file $file -append -quiet $command
  }
  set handle [open $file a]
  puts $handle [report_vt_mix]
  close $handle
}

# Share of each threshold flavour among the standard cells, with taps, fill
# and decap left out.
proc report_vt_mix {} {
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    foreach {vt tag} $::vt_tags {
      if {[string match *_ASAP7_75t_$tag [$master getName]]} { dict incr counts $vt }
    }
    incr total
  }
  set line "vt mix:"
  foreach vt $::vts {
    set count [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
    append line [format " %s %d (%.1f%%)" $vt $count [expr {100.0 * $count / max($total, 1)}]]
  }
  return $line
}

# Start, end, slack and logic depth of the worst endpoints, one line each.
proc report_worst_paths {file count} {
  set handle [open $file w]
  puts $handle [format "%-8s %-6s %-60s %s" slack depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[lsearch -exact $cells $cell] < 0} { lappend cells $cell }
    }
    puts $handle [format "%-8.1f %-6d %-60s %s" [get_property $path_end slack] [expr {[llength $cells] - 1}] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $handle
}
