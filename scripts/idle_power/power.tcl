set ::env(MODE) func
set ::env(CORNER) TT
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
close $handle
puts $activity_text
puts $power_text
