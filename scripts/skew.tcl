source scripts/level_inputs.tcl
set limit_ps 30.0
set out [expr {[info exists ::env(RESULT_DIR)] ? $::env(RESULT_DIR) : "build/checks/skew"}]
file mkdir $out
set summary [open $out/summary.txt w]

proc report {line} {
  puts $line
  puts $::summary $line
}

# INPUTS
# Without a current final top and its sign-off run the skew across levels
# cannot be measured. The slice is then measured alone so that its own spread
# is seen, and the check fails.
set failures {}
set ::env(MODE) func
set ::env(CORNER) SS
set ::env(LEVEL) sorell_cmm
if {[catch {check_current $top_run $top_odb} message]} {
  lappend failures "top not measured, so no skew across levels: $message"
  set ::env(LEVEL) cmm_slice
  report "measuring cmm_slice alone"
}
if {[catch {source scripts/load_final.tcl} message]} {
  lappend failures $message
  foreach failure $failures {
    report "  $failure"
  }
  report "SKEW FAIL"
  close $summary
  exit 1
}

# SINKS
# Register clock pins of both levels and the PHY clock pin. The SRAM clock
# pins are left out, since the slice tree makes them lead its registers on
# purpose.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
    lappend sinks $pin
  }
}
if {$level eq "sorell_cmm"} {
  lappend sinks [get_pins u_phy/clk]
}

# ARRIVALS
# Late rising arrival at each sink, in ps, with the derates of the SDC.
set handle [open $out/arrivals.tsv w]
set missing {}
set groups [dict create]
foreach pin $sinks {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) >= 1e30} {
    lappend missing $name
    continue
  }
  set group [expr {$name eq "u_phy/clk" ? "u_phy" : $level eq "sorell_cmm" ? "top" : "cmm_slice"}]
  regexp {^(u_slice\d+)/} $name -> group
  dict lappend groups $group $arrival
  puts $handle "$name\t$group\t[format %.2f $arrival]"
}
close $handle

# SUMMARY
set all [concat {*}[dict values $groups]]
set format "%-10s %7s %9s %9s %9s"
report [format $format group sinks "min ps" "mean ps" "max ps"]
foreach group [lsort -dictionary [dict keys $groups]] {
  set values [dict get $groups $group]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  report [format $format $group [llength $values] [format %.1f [tcl::mathfunc::min {*}$values]] \
    [format %.1f $mean] [format %.1f [tcl::mathfunc::max {*}$values]]]
}

if {[llength $missing]} {
  lappend failures "[llength $missing] sinks have no clock arrival, first: [lrange $missing 0 4]"
}
if {[llength $sinks] < 2 || [llength $all] == 0} {
  lappend failures "no clock sinks were found"
} else {
  set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  set scope [expr {$level eq "sorell_cmm" ? "across both levels" : "inside cmm_slice alone"}]
  report "skew $scope: [format %.1f $skew] ps over [llength $all] sinks (limit $limit_ps ps)"
  if {$skew > $limit_ps} {
    lappend failures "skew [format %.1f $skew] ps is over $limit_ps ps"
  }
}
foreach failure $failures {
  report "  $failure"
}
report [expr {[llength $failures] ? "SKEW FAIL" : "SKEW PASS"}]
close $summary
exit [expr {[llength $failures] ? 1 : 0}]
