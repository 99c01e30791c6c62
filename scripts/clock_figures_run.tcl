package require json
source scripts/level_inputs.tcl
set out [expr {[info exists ::env(RESULT_DIR)] ? $::env(RESULT_DIR) : "build/checks/clock_figures"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set limit_seconds [expr {[info exists ::env(SESSION_TIMEOUT)] ? $::env(SESSION_TIMEOUT) : 3600}]
set power_dir [expr {[info exists ::env(POWER_DIR)] ? $::env(POWER_DIR) : "build/checks/idle_power"}]
file mkdir $out
set failures {}
set figures [dict create]

# INPUTS
foreach {run odb} [list $slice_run $slice_odb $top_run $top_odb] {
  if {[catch {check_current $run $odb} message]} {
    lappend failures $message
  }
}

# SESSIONS
# Each session writes one line a figure: name, value and source, by tabs.
set sessions [list \
  layout_cmm_slice [list env LEVEL=cmm_slice openroad -no_splash -threads 1 -exit scripts/clock_figures.tcl] \
  layout_sorell_cmm [list env LEVEL=sorell_cmm openroad -no_splash -threads 1 -exit scripts/clock_figures.tcl] \
  timing_SS [list env LEVEL=sorell_cmm MODE=func CORNER=SS sta -no_splash -threads $threads -exit scripts/clock_figures.tcl] \
  timing_FF [list env LEVEL=sorell_cmm MODE=func CORNER=FF sta -no_splash -threads $threads -exit scripts/clock_figures.tcl]]
foreach {session command} $sessions {
  set result $out/$session.figures
  file delete $result
  set started [clock seconds]
  set status [catch {
    exec env RESULT=$result timeout $limit_seconds {*}$command > $out/$session.log 2>@1
  } message options]
  puts "$session: [expr {[clock seconds] - $started}] s"
  if {$status} {
    if {[lindex [dict get $options -errorcode] end] eq "124"} {
      lappend failures "$session: timed out after $limit_seconds s"
    } elseif {[catch {exec grep -m1 -E {^(Error|failure)} $out/$session.log} first]} {
      lappend failures "$session: failed, see $out/$session.log"
    } else {
      lappend failures "$session: $first"
    }
  }
  if {![file isfile $result]} continue
  set handle [open $result]
  foreach line [split [string trim [read $handle]] \n] {
    set fields [split $line \t]
    if {[llength $fields] != 3} {
      lappend failures "$session: unparsed line '$line'"
      continue
    }
    dict set figures [lindex $fields 0] [lrange $fields 1 2]
  }
  close $handle
}

# SIGN-OFF SLACK
# Worst over the modes, in ps, from each level's sign-off report.
foreach {level run} [list cmm_slice $slice_run sorell_cmm $top_run] {
  if {[catch {
    set handle [open [need_file $run/report.json "sign-off report"]]
    set report [json::json2dict [read $handle]]
    close $handle
    foreach {check corner name} {setup SS "setup WNS at SS" hold FF "worst hold at FF"} {
      set worst {}
      dict for {key value} [dict get $report figures] {
        if {![regexp "^${check}_slack_(\\w+)_${corner}_ns\$" $key -> mode]} continue
        if {$worst eq "" || $value < [lindex $worst 0]} {
          set worst [list $value $mode $key]
        }
      }
      if {$worst eq ""} {
        lappend failures "$run/report.json has no ${check}_slack_MODE_${corner}_ns figure"
        continue
      }
      lassign $worst value mode key
      dict set figures "$name, $level" [list [format "%+.1f ps (%s)" [expr {1000 * $value}] $mode] \
        "$run/report.json ([dict get $report verdict]), $key"]
    }
  } message]} {
    lappend failures $message
  }
}

# POWER
# Standard cells are the sequential, combinational and clock groups, as in the
# idle-power check. A result older than the netlists it simulates is refused.
set netlists [list $slice_run/layout/final.v $top_run/layout/final.v]
foreach level {sorell_cmm cmm_slice} {
  foreach {window name} {load "full-load power at TT" idle "idle power at TT"} {
    set file $power_dir/${level}_$window.power
    if {[catch {
      need_file $file "power result"
      foreach netlist $netlists {
        if {[file mtime $file] < [file mtime [need_file $netlist "sign-off netlist"]]} {
          error "$file is older than $netlist; run make idle-power again"
        }
      }
      set handle [open $file]
      set power [dict create]
      foreach line [split [string trim [read $handle]] \n] {
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
          error "unparsed line '$line' in $file"
        }
        dict set power {*}$line
      }
      close $handle
      foreach key {sequential combinational clock total} {
        if {![dict exists $power $key]} { error "$file has no $key power" }
      }
      set cells [expr {[dict get $power sequential] + [dict get $power combinational] + [dict get $power clock]}]
      set scope [expr {$level eq "sorell_cmm" ? "chip" : "u_slice0"}]
      dict set figures "$name, $scope" [list [format "%.3f mW cells (clock %.3f mW), %.3f mW with macros" \
        [expr {1e3 * $cells}] [expr {1e3 * [dict get $power clock]}] [expr {1e3 * [dict get $power total]}]] $file]
    } message]} {
      lappend failures $message
    }
  }
}

# SUMMARY
set names {}
foreach group {"top gated registers" "top free-running registers" "PHY clock pin u_phy/clk"
    u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7} {
  lappend names "clock arrival, $group"
}
lappend names "OCV pessimism, worst cross-level setup path (SS)" "OCV pessimism, worst cross-level hold path (FF)"
foreach level {sorell_cmm cmm_slice} {
  foreach name {"clock buffers" "delay cells" "clock wire length" "hold buffers" "setup WNS at SS" "worst hold at FF"} {
    lappend names "$name, $level"
  }
}
foreach scope {chip u_slice0} {
  lappend names "full-load power at TT, $scope" "idle power at TT, $scope"
}

set handle [open $out/summary.txt w]
foreach name $names {
  if {![dict exists $figures $name]} {
    lappend failures "not measured: $name"
    continue
  }
  lassign [dict get $figures $name] value source
  foreach channel [list stdout $handle] {
    puts $channel [format "%-50s %-62s %s" $name $value $source]
  }
}
foreach channel [list stdout $handle] {
  foreach failure $failures {
    puts $channel "  $failure"
  }
  puts $channel [expr {[llength $failures] ? "CLOCK FIGURES FAIL" : "CLOCK FIGURES PASS"}]
}
close $handle
exit [expr {[llength $failures] ? 1 : 0}]
