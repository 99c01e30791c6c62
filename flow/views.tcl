source flow/common.tcl
set corner $::env(CORNER)
read_libraries $corner
read_db $out/6_final.odb

# TIMING MODEL
# The port driver would be counted into every arc of the model, so the
# constraints are read without it.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_mode
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef
file mkdir $out/views
set view $out/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view

# CHECK DERATES
# write_timing_model leaves the mode's on-chip variation derates out, so a
# check arc at an input carries the block's clock insertion and data path
# underated: a level that reads the view then saw hold at the slice pins
# 15 ps better than flat timing of both netlists did. Each input's setup and
# hold checks therefore move by the change in its worst slack that the
# derates make, taken in this session with and without them. The inputs are
# launched at the ideal clock edge for this, since a budget that follows a
# register's clock arrival would bring that clock path's derate in too.
set clocks [all_clocks]
if {[llength $clocks] != 1} { error "views: the check derates take one clock, not [llength $clocks]" }
set sources [get_property [lindex $clocks 0] sources]
set data_inputs [lmap port [all_inputs] { if {[lsearch -exact $sources $port] >= 0} continue; set port }]
unset_input_delay $data_inputs
set_input_delay 0 -clock [lindex $clocks 0] $data_inputs
set_clock_uncertainty 0 [lindex $clocks 0]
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
set derated [port_slacks]
unset_timing_derate
set underated [port_slacks]
set check_keys {
  setup_rising {rise_constraint slack_max_rise fall_constraint slack_max_fall}
  hold_rising {rise_constraint slack_min_rise fall_constraint slack_min_fall}
}
set handle [open $view]
set lines [split [read $handle] \n]
close $handle
set pin ""
set type ""
set kind ""
set moved 0
set largest 0.0
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint)\(} $line -> kind]} {
    if {$type ni {setup_rising hold_rising}} {
      error "view $view: $pin has a $type check, for which no derate is known"
    }
    if {![regexp {\(scalar\)} $line]} {
      error "view $view: $pin $type $kind is a table, which this step does not adjust"
    }
  } elseif {[regexp {^(\s*values\(")([-0-9.eE+]+)("\);\s*)$} $line -> head value tail] && $type in {setup_rising hold_rising}} {
    set key [dict get [dict get $check_keys $type] $kind]
    if {![dict exists $derated $pin]} {
      error "view $view: $pin has a $type check but is no input of the block"
    }
    set with [dict get $derated $pin $key]
    set without [dict get $underated $pin $key]
    if {abs($with) >= 1e29 || abs($without) >= 1e29} {
      error "view $view: $pin $type has a check arc but no timed path ($key $with, $without)"
    }
    set shift [expr {$without - $with}]
    if {$shift < 0} {
      error "view $view: the derates make $pin $type $kind better by [expr {-$shift}] ps"
    }
    set line "$head[format %.5f [expr {$value + $shift}]]$tail"
    set largest [expr {max($largest, $shift)}]
    incr moved
    set kind ""
  }
  lappend result $line
}
if {$moved == 0} { error "view $view: no setup or hold check found to derate" }
set handle [open $view w]
puts -nonewline $handle [join $result \n]
close $handle
puts "views: $moved check values of $view moved by the derates, at most [format %.1f $largest] ps"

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
