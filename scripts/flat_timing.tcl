set out [expr {[info exists ::env(RESULT_DIR)] ? $::env(RESULT_DIR) : "build/checks/flat_timing"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set limit_seconds [expr {[info exists ::env(SESSION_TIMEOUT)] ? $::env(SESSION_TIMEOUT) : 7200}]
set level [expr {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "" ? $::env(LEVEL) : "sorell_cmm"}]
file mkdir $out

if {$level ni {cmm_slice sorell_cmm}} {
  puts "LEVEL must be cmm_slice or sorell_cmm, not '$level'"
  puts "FLAT TIMING FAIL"
  exit 1
}
puts "flat timing of $level"

set keys {setup_wns setup_tns hold_wns hold_tns unannotated unclocked unconstrained}
set failures {}
set rows {}

# SESSIONS
# One sta session for each mode and corner, one at a time, because the flat
# design with all its parasitics takes several GB.
foreach mode {func shift} {
  foreach corner {SS FF TT} {
    set tag ${mode}_$corner
    file delete $out/$tag.result
    set started [clock seconds]
    set status [catch {
      exec env LEVEL=$level MODE=$mode CORNER=$corner RESULT_DIR=$out timeout $limit_seconds \
        sta -no_splash -threads $threads -exit scripts/flat_session.tcl > $out/$tag.log 2>@1
    } message options]
    set seconds [expr {[clock seconds] - $started}]
    if {$status} {
      set code [lindex [dict get $options -errorcode] end]
      if {$code eq "124"} {
        lappend failures "$tag: timed out after $limit_seconds s"
      } else {
        if {[catch {exec grep -m1 -E {^Error} $out/$tag.log} last]} {
          set last "see $out/$tag.log"
        }
        lappend failures "$tag: sta failed ($last)"
      }
      lappend rows [list $mode $corner {*}[lrepeat [llength $keys] -] $seconds]
      continue
    }

    set figures [dict create]
    set handle [open $out/$tag.result]
    foreach line [split [string trim [read $handle]] \n] {
      if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        lappend failures "$tag: unparsed result line '$line'"
        continue
      }
      dict set figures {*}$line
    }
    close $handle

    set row [list $mode $corner]
    foreach key $keys {
      if {![dict exists $figures $key]} {
        lappend failures "$tag: no $key in the result"
        lappend row -
        continue
      }
      set value [dict get $figures $key]
      if {[string match *_wns $key] && $value >= 1e30} {
        lappend failures "$tag: no path was timed for $key"
        lappend row none
        continue
      }
      if {[string match *_wns $key] || [string match *_tns $key]} {
        lappend row [format %.1f $value]
        if {$value < 0} {
          lappend failures "$tag: $key [format %.1f $value] ps"
        }
      } else {
        lappend row [format %.0f $value]
        if {$value > 0} {
          lappend failures "$tag: $key [format %.0f $value]"
        }
      }
    }
    lappend rows [list {*}$row $seconds]
  }
}

# SUMMARY
set handle [open $out/summary.txt w]
set format "%-6s %-6s %10s %12s %10s %12s %12s %10s %14s %8s"
foreach channel [list stdout $handle] {
  puts $channel [format $format mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" unannotated unclocked unconstrained seconds]
  foreach row $rows {
    puts $channel [format $format {*}$row]
  }
  foreach failure $failures {
    puts $channel "  $failure"
  }
  puts $channel [expr {[llength $failures] ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
}
close $handle
exit [expr {[llength $failures] ? 1 : 0}]
