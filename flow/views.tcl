source flow/common.tcl
set corner $::env(CORNER)
read_libraries $corner
read_db $out/6_final.odb

# TIMING SESSION
# The port driver would be counted into every arc of the model, so the
# constraints are read without it. Port slews are set per model instead.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_mode
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef
file mkdir $out/views
set view $out/views/${design}_$corner.lib

set clocks [all_clocks]
if {[llength $clocks] != 1} { error "views: the model takes one clock, not [llength $clocks]" }
set clock [lindex $clocks 0]
set clock_ports [get_ports [lmap pin [get_property $clock sources] {get_full_name $pin}]]
set clock_names [lmap port $clock_ports {get_full_name $port}]
set data_inputs [lmap port [all_inputs] { if {[get_full_name $port] in $clock_names} continue; set port }]

# MODEL TABLES
# Keyed by pin, timing type and table name.
proc read_model {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set tables {}
  set pin ""
  set type ""
  set table ""
  foreach line $lines {
    if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
    } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> index]} {
      dict set tables $pin,$type,$table,index [lmap value [split $index ,] {string trim $value}]
    } elseif {[regexp {^\s*values\("([^"]*)"\);} $line -> values]} {
      if {$table eq "" || $type eq ""} { error "model $file: values outside a timing table at $pin" }
      dict set tables $pin,$type,$table [lmap value [split $values ,] {string trim $value}]
      set table ""
    }
  }
  return $tables
}

# SLEW SWEEP
# write_timing_model times every arc at the session's port slews only, and a
# view written with an ideal clk edge had clock-to-output arcs 13 ps short at
# SS, where the top drives clk with about 40 ps. The model is therefore written
# at several clock and data slews, and the view carries tables over both. A
# check is taken as the sum of its changes with each slew, because the clock
# slew moves only the slice's tree and the data slew only its input paths.
set clock_slews {10 20 40 80}
set data_slews {10 20 40 80 160}
set clock_nominal 40
set data_nominal 40
set models {}
set runs [lmap slew $clock_slews {list $slew $data_nominal}]
foreach slew $data_slews {
  if {$slew != $data_nominal} { lappend runs [list $clock_nominal $slew] }
}
foreach run $runs {
  lassign $run clock_slew data_slew
  set_input_transition $clock_slew $clock_ports
  set_input_transition $data_slew $data_inputs
  set file $out/views/${design}_${corner}_${clock_slew}_$data_slew.lib
  write_timing_model -library_name ${design}_$corner $file
  dict set models $clock_slew,$data_slew [read_model $file]
  if {$run eq [list $clock_nominal $data_nominal]} {
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
  }
  file delete $file
}
set_input_transition $clock_nominal $clock_ports
set_input_transition $data_nominal $data_inputs
set nominal [dict get $models $clock_nominal,$data_nominal]

# DERATES
# write_timing_model leaves the mode's on-chip variation derates out, and a
# level that reads the view derates its delay arcs as cells but not its
# checks. Each port is timed here with and without the derates, at the
# nominal slews and from the ideal clock edge, since a budget that follows a
# register's clock would bring that clock path's derate in too. A check moves
# by the change in its pin's worst slack.
#
# The slice's early clock-to-output path is faster than its late one even
# before any derate, which one arc cannot carry. Each output therefore gets a
# late and an early copy of its arc, set so that a reader that derates cells
# as the slice's constraints do gets the slice's derated late and early
# arrival. The reader takes the later copy for setup and the earlier for hold.
set_clock_uncertainty 0 $clock
unset_input_delay $data_inputs
set_input_delay 0 -clock $clock $data_inputs
unset_output_delay [all_outputs]
set_output_delay 0 -clock $clock [all_outputs]
unset_path_exceptions -setup -to [all_outputs]
unset_path_exceptions -hold -to [all_outputs]

set constraints $out/views/${design}_$corner.sdc
write_sdc -no_timestamp $constraints
set handle [open $constraints]
set text [read $handle]
close $handle
file delete $constraints
set cell_derate {}
foreach line [split $text \n] {
  if {![string match "set_timing_derate *" $line] || [string match {*\[*} $line]} continue
  set typed [expr {[lsearch $line -net_delay] >= 0 || [lsearch $line -cell_check] >= 0}]
  if {$typed && [lsearch $line -cell_delay] < 0} continue
  foreach kind {early late} {
    if {[lsearch $line -$kind] < 0} continue
    set factor [lindex $line end]
    if {[dict exists $cell_derate $kind] && [dict get $cell_derate $kind] != $factor} {
      error "views: the mode's $kind cell derate differs between clock and data paths"
    }
    dict set cell_derate $kind $factor
  }
}
if {[dict size $cell_derate] != 2} { error "views: no early and late cell derate in the mode's constraints" }
if {![regexp {create_clock [^\n]*-period ([0-9.]+)} $text -> period]} {
  error "views: no clock period in the mode's constraints"
}
set rise_time 0.0
set fall_time [expr {$period / 2.0}]
regexp {create_clock [^\n]*-waveform \{([-0-9.]+) ([-0-9.]+)\}} $text -> rise_time fall_time
set edge_times [dict create rising_edge $rise_time falling_edge $fall_time]

proc port_slacks {} {
  set found {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    foreach key {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      dict set found $name $key [get_property $port $key]
    }
  }
  return $found
}

proc output_arrivals {} {
  set found {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach delay {max min} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -path_delay $delay -${edge}_to $port -group_path_count 1]
        if {![llength $ends]} continue
        set points [get_property [lindex $ends 0] points]
        dict set found $name $delay,$edge [get_property [lindex $points end] arrival]
      }
    }
  }
  return $found
}

set derated [port_slacks]
set derated_outputs [output_arrivals]
unset_timing_derate
set underated [port_slacks]
set underated_outputs [output_arrivals]

# TABLES
proc table_text {indent name template row_index column_index rows} {
  set text "$indent$name\($template\) \{\n"
  append text "$indent  index_1(\"[join $row_index {, }]\");\n"
  append text "$indent  index_2(\"[join $column_index {, }]\");\n"
  set formatted [lmap row $rows {format {"%s"} [join [lmap value $row {format %.5f $value}] {, }]}]
  append text "$indent  values([join $formatted ", \\\n$indent         "]);\n"
  append text "$indent\}"
  return $text
}

set check_keys {
  setup_rising {rise_constraint slack_max_rise fall_constraint slack_max_fall}
  hold_rising {rise_constraint slack_min_rise fall_constraint slack_min_fall}
}
set output_edges {cell_rise rise cell_fall fall}
set largest_check 0.0
set largest_spread 0.0
set checks 0
set arcs 0

proc arc_shift {pin type edge copy} {
  global derated_outputs underated_outputs cell_derate view edge_times
  set delay [expr {$copy eq "late" ? "max" : "min"}]
  foreach key [list $delay,$edge max,$edge] source {derated_outputs underated_outputs} {
    if {![dict exists [set $source] $pin $key]} {
      error "view $view: $pin has a clock-to-output arc but no timed $key path"
    }
  }
  set launch [dict get $edge_times $type]
  set wanted [expr {[dict get $derated_outputs $pin $delay,$edge] - $launch}]
  set base [expr {[dict get $underated_outputs $pin max,$edge] - $launch}]
  return [expr {$wanted / [dict get $cell_derate $copy] - $base}]
}

# A copy is late, early or check.
proc convert_group {pin group copy} {
  global models nominal clock_slews data_slews clock_nominal data_nominal view
  global derated underated check_keys output_edges largest_check largest_spread checks arcs
  set type ""
  foreach line $group {
    regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type
  }
  set result {}
  set skip 0
  foreach line $group {
    if {$skip} {
      if {[regexp {^\s*\}\s*$} $line]} { set skip 0 }
      continue
    }
    if {![regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\((\w+)\)\s*\{} $line -> indent table template]} {
      lappend result $line
      # OpenSTA keeps only the first of two arcs that are otherwise equal, so
      # the early copy gets an SDF condition of its own.
      if {$copy eq "early" && [regexp {^(\s*)timing_type\s*:} $line -> indent]} {
        lappend result "${indent}sdf_cond : \"early\";"
      }
      continue
    }
    set skip 1
    if {$copy in {late early}} {
      if {$template eq "scalar"} { error "view $view: $pin $type $table is scalar, where a load table was expected" }
      set loads [dict get $nominal $pin,$type,$table,index]
      set shift 0.0
      if {[dict exists $output_edges $table]} {
        set edge [dict get $output_edges $table]
        set shift [arc_shift $pin $type $edge $copy]
        set late [arc_shift $pin $type $edge late]
        set early [arc_shift $pin $type $edge early]
        if {$early > $late} {
          error "view $view: $pin $edge early arc ([format %.2f $early]) above the late one ([format %.2f $late])"
        }
        set largest_spread [expr {max($largest_spread, $late - $early)}]
        if {$copy eq "late"} { incr arcs }
      }
      set rows {}
      foreach slew $clock_slews {
        if {[dict get $models $slew,$data_nominal $pin,$type,$table,index] ne $loads} {
          error "view $view: $pin $type $table has other loads at a clock slew of $slew ps"
        }
        lappend rows [lmap value [dict get $models $slew,$data_nominal $pin,$type,$table] {expr {$value + $shift}}]
      }
      lappend result [table_text $indent $table clock_slew_load $clock_slews $loads $rows]
    } else {
      if {$type ni {setup_rising hold_rising}} { error "view $view: $pin has a $type arc, for which no derate is known" }
      if {$template ne "scalar"} { error "view $view: $pin $type $table is a table, where a scalar was expected" }
      if {![dict exists $derated $pin]} { error "view $view: $pin has a $type check but is no input of the block" }
      set key [dict get [dict get $check_keys $type] $table]
      set with [dict get $derated $pin $key]
      set without [dict get $underated $pin $key]
      if {abs($with) >= 1e29 || abs($without) >= 1e29} {
        error "view $view: $pin $type has a check arc but no timed path ($key $with, $without)"
      }
      set shift [expr {$without - $with}]
      if {$shift < 0} { error "view $view: the derates make $pin $type $table better by [expr {-$shift}] ps" }
      set largest_check [expr {max($largest_check, $shift)}]
      incr checks
      set centre [dict get $nominal $pin,$type,$table]
      set rows {}
      foreach clock_slew $clock_slews {
        set by_clock [lindex [dict get $models $clock_slew,$data_nominal $pin,$type,$table] 0]
        lappend rows [lmap data_slew $data_slews {
          expr {$by_clock + [lindex [dict get $models $clock_nominal,$data_slew $pin,$type,$table] 0] - $centre + $shift}
        }]
      }
      lappend result [table_text $indent $table clock_data_slews $clock_slews $data_slews $rows]
    }
  }
  return $result
}

# VIEW FROM THE NOMINAL MODEL
set result {}
set pin ""
set depth 0
set loads ""
foreach line $lines {
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} continue
    set type ""
    foreach member $group { regexp {^\s*timing_type\s*:\s*(\w+);} $member -> type }
    if {$type in {rising_edge falling_edge}} {
      lappend result {*}[convert_group $pin $group late] {*}[convert_group $pin $group early]
    } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
      lappend result {*}$group
    } else {
      lappend result {*}[convert_group $pin $group check]
    }
    continue
  }
  if {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin
  if {$loads eq ""} { regexp {^\s*index_1\("([^"]*)"\);} $line -> loads }
  if {[regexp {^\s*cell\s*\(} $line]} {
    lappend result "  lu_table_template(clock_slew_load) \{" \
      "    variable_1 : input_net_transition;" \
      "    variable_2 : total_output_net_capacitance;" \
      "    index_1(\"[join $clock_slews {, }]\");" \
      "    index_2(\"$loads\");" \
      "  \}" \
      "  lu_table_template(clock_data_slews) \{" \
      "    variable_1 : related_pin_transition;" \
      "    variable_2 : constrained_pin_transition;" \
      "    index_1(\"[join $clock_slews {, }]\");" \
      "    index_2(\"[join $data_slews {, }]\");" \
      "  \}" ""
  }
  lappend result $line
}
if {$checks == 0 || $arcs == 0} { error "view $view: no check or clock-to-output arc found" }
set handle [open $view w]
puts -nonewline $handle [join $result \n]
close $handle
puts "views: $checks check values of $view moved by the derates, at most [format %.1f $largest_check] ps"
puts "views: $arcs output delays in a late and an early copy, at most [format %.1f $largest_spread] ps apart"

# PIN SLEW LIMIT
# The model carries no slew limit, so a level that reads it would drive the
# block's inputs with any slew. The block's input pins feed kit cells, so the
# view takes the kit's own default limit at the corner, in the model's unit.
set limit ""
foreach lib [kit_libs $corner] {
  regexp {default_max_transition\s*:\s*([0-9.]+)} [exec sh -c "zcat -f $lib | head -n 200"] -> limit
  if {$limit ne ""} break
}
if {$limit eq ""} { error "no default_max_transition in the kit's Liberty at $corner" }
set handle [open $view]
set text [read $handle]
close $handle
if {![regsub {(\n\s*time_unit\s*:\s*"1ps";)} $text "\\1\n  default_max_transition         : $limit;" text]} {
  error "the model's time unit is not 1ps, so the slew limit has no unit to follow"
}
set handle [open $view w]
puts -nonewline $handle $text
close $handle

# ABSTRACT
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
