source scripts/load_final.tcl
set out $::env(RESULT_DIR)
file mkdir $out
set tag ${mode}_$corner

# ANNOTATION
# Dummy clock loads and spare outputs drive no net, so only drivers with a
# load count as unannotated.
set lines [split $annotation \n]
set partial_at [lsearch -regexp $lines {partially unannotated drivers}]
set missing {}
foreach line [lrange $lines 0 $partial_at-1] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "report_parasitic_annotation names $name, which is neither a pin nor a port"
  }
  if {$net eq "" || $net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
foreach line [lrange $lines $partial_at+1 end] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    lappend missing "$name (partly)"
  }
}

# CONSTRAINED
with_output_to_variable setup_text { check_setup -verbose -no_clock -unconstrained_endpoints }
set unclocked 0
set unconstrained 0
foreach line [split $setup_text \n] {
  if {$line eq "" || [string match " *" $line]} continue
  if {[regexp {There (?:is|are) (\d+) unclocked register} $line -> unclocked]} continue
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> unconstrained]} continue
  error "check_setup line not understood: $line"
}

# SLACK
# Slack is in the Liberty unit, ps. A slack of 1e30 or more means that no
# path of that kind was timed.
set figures [dict create \
  setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] \
  hold_wns [worst_slack -min] hold_tns [total_negative_slack -min]]

# REPORTS
set handle [open $out/$tag.paths w]
puts $handle $setup_text
puts $handle "unannotated loaded drivers: [llength $missing]"
foreach name [lrange $missing 0 49] {
  puts $handle "  $name"
}
close $handle
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 >> $out/$tag.paths
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1 >> $out/$tag.paths

set handle [open $out/$tag.result w]
dict for {key value} $figures {
  puts $handle "$key $value"
}
puts $handle "unannotated [llength $missing]"
puts $handle "unclocked $unclocked"
puts $handle "unconstrained $unconstrained"
close $handle
puts "$tag: [join [dict values $figures] { }] unannotated [llength $missing] unclocked $unclocked unconstrained $unconstrained"
