set ::env(MODE) func
source scripts/load_final.tcl

# ACTIVITY
read_saif -scope $::env(SCOPE) [need_file $::env(ACTIVITY) "activity file"]
with_output_to_variable activity_text { report_activity_annotation }
set pins 0
foreach {line source count} [regexp -all -line -inline {^(\w+)\s+(\d+)$} $activity_text] {
  dict set sources $source $count
  incr pins $count
}
if {![info exists sources] || ![dict exists $sources saif]} {
  error "report_activity_annotation gave no SAIF count:\n$activity_text"
}

# POWER
# Standard-cell power is the sum of the sequential, combinational and clock
# groups. Macros (SRAMs, and the PHY at the top) are reported apart.
with_output_to_variable power_text { report_power -digits 6 }
set handle [open $::env(RESULT) w]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power_text -> internal switching leakage total]} {
    error "report_power has no $group row:\n$power_text"
  }
  puts $handle "[string tolower $group] $total"
}
puts $handle "annotated [expr {100.0 * [dict get $sources saif] / $pins}]"

# CLOCK NETWORK
# The tree is walked from the clk port across every level. A clock gate is
# told from its timing arcs (a setup check on another pin against the clock
# pin and a combinational arc from it), a register from the Liberty's clock
# pin flag, so no instance name is used.
proc clock_role {pin} {
  global cell_roles
  set port [$pin liberty_port]
  set cell [[$pin instance] liberty_cell]
  set key "[get_full_name $cell] [get_name $port]"
  if {[dict exists $cell_roles $key]} {
    return [dict get $cell_roles $key]
  }
  set role other
  if {[get_property $port is_register_clock]} {
    set role register
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set role tree
  } elseif {[get_property $cell is_memory] || [dict exists $::macro_cells [get_name $cell]]} {
    set role macro
  } else {
    set checks 0
    set passes 0
    foreach arcs [$cell timing_arc_sets] {
      if {[get_name [$arcs from]] ne [get_name $port]} continue
      switch [$arcs role] {
        setup { incr checks }
        combinational { incr passes }
      }
    }
    if {$checks && $passes} {
      set role gate
    }
  }
  dict set cell_roles $key $role
  return $role
}

proc clock_outputs {instance} {
  set outputs {}
  set iterator [$instance pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_driver] && [sta::is_clock $pin]} {
      lappend outputs $pin
    }
  }
  $iterator finish
  return $outputs
}

set cell_roles [dict create]
set macro_cells [dict create]
foreach name [concat $sram_cells cmm_rx_phy] {
  dict set macro_cells $name 1
}
set top [sta::top_instance]
set classes [dict create]
set other_loads {}
set pending [list [list [$top find_pin clk] free]]
while {[llength $pending]} {
  lassign [lindex $pending end] driver branch
  set pending [lrange $pending 0 end-1]
  set iterator [$driver connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![$pin is_load] || ![$pin is_leaf]} continue
    set instance [$pin instance]
    set name [get_full_name $instance]
    if {[dict exists $classes $name]} continue
    switch [clock_role $pin] {
      register {
        dict set classes $name [expr {$branch eq "free" ? "registers_free" : "logic"}]
      }
      tree {
        dict set classes $name [expr {$branch eq "free" ? "tree_free" : "tree_gated"}]
        foreach output [clock_outputs $instance] {
          lappend pending [list $output $branch]
        }
      }
      gate {
        dict set classes $name [expr {$branch eq "free" ? "gates_first" : "tree_gated"}]
        foreach output [clock_outputs $instance] {
          lappend pending [list $output gated]
        }
      }
      macro {}
      other {
        lappend other_loads [get_full_name $pin]
      }
    }
  }
  $iterator finish
}
if {[llength $other_loads]} {
  error "clock reaches pins that are neither register clocks, tree cells nor gates: [lrange $other_loads 0 19]"
}

# BREAKDOWN
# Every standard cell outside the walked tree is logic. Registers behind a gate
# count as logic. Cells are put at the top or in a slice by their parent
# instance, and all in the slice when it is measured alone. A cell that drives
# a clock but was not reached by the walk stops the run, as does a sum that
# differs from the groups above.
set scene [sta::cmd_scene]
set class_names {}
foreach base {tree_free registers_free gates_first tree_gated logic} {
  foreach where {top slice} {
    lappend class_names ${base}_$where
    set class_power(${base}_$where) 0.0
    set class_cells(${base}_$where) 0
  }
}
set unreached {}
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
  set instance [$instances next]
  set cell [$instance liberty_cell]
  if {[get_property $cell is_memory] || [dict exists $macro_cells [get_name $cell]]} continue
  set name [get_full_name $instance]
  if {[dict exists $classes $name]} {
    set base [dict get $classes $name]
  } elseif {[llength [clock_outputs $instance]]} {
    lappend unreached $name
    continue
  } else {
    set base logic
  }
  set class ${base}_[expr {$level eq "sorell_cmm" && [$instance parent] eq $top ? "top" : "slice"}]
  set class_power($class) [expr {$class_power($class) + [lindex [sta::instance_power $instance $scene] 3]}]
  incr class_cells($class)
}
$instances finish
if {[llength $unreached]} {
  error "cells drive a clock but are not on the tree from clk: [lrange $unreached 0 19]"
}

set cell_total 0.0
foreach class $class_names {
  puts $handle "$class $class_power($class)"
  puts $handle "${class}_cells $class_cells($class)"
  set cell_total [expr {$cell_total + $class_power($class)}]
}
set group_total 0.0
foreach group {Sequential Combinational Clock} {
  regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $power_text -> total
  set group_total [expr {$group_total + $total}]
}
if {abs($cell_total - $group_total) > 1e-3 * $group_total} {
  error "classified cells sum to $cell_total W, the power groups to $group_total W"
}
close $handle

puts $activity_text
puts $power_text
foreach class $class_names {
  puts [format "%-20s %7d cells %12.6f mW" $class $class_cells($class) [expr {1e3 * $class_power($class)}]]
}
foreach name [lsort [dict keys $classes]] {
  if {[dict get $classes $name] eq "gates_first"} {
    puts "first gate $name"
  }
}
