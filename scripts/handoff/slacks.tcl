# Worst setup and hold slack over the design, from the inputs and to the
# outputs, in ps.
proc port_slacks {} {
  set slacks {}
  foreach {check side} {setup max hold min} {
    foreach {group filter} [list all {} inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
      set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$filter]
      set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
      dict set slacks "$check $group" $slack
    }
  }
  return $slacks
}
