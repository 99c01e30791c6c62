package require json
source scripts/level_inputs.tcl
set out [expr {[info exists ::env(RESULT_DIR)] ? $::env(RESULT_DIR) : "build/checks/idle_power"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set limit_seconds [expr {[info exists ::env(SESSION_TIMEOUT)] ? $::env(SESSION_TIMEOUT) : 3600}]
set limit_pct 15.0
set period_ns 0.941

# Typical corner, as for the sign-off power figure.
set corner TT

file mkdir $out
set failures {}

proc run {log args} {
  global limit_seconds
  set tool [lsearch -inline -not -regexp $args {^(env|[A-Z_]+=.*)$}]
  if {[catch {exec timeout $limit_seconds {*}$args > $log 2>@1} message options]} {
    if {[lindex [dict get $options -errorcode] end] eq "124"} {
      error "$tool timed out after $limit_seconds s, see $log"
    }
    set handle [open $log]
    set first [lsearch -inline -regexp [split [read $handle] \n] {^%?Error}]
    close $handle
    error "$tool failed ($first), see $log"
  }
}

proc read_json {path} {
  set handle [open $path]
  set value [json::json2dict [read $handle]]
  close $handle
  return $value
}

# ACTIVITY
# Verilator's SAIF counts the time before $dumpvars as T0 and into DURATION,
# so both are reduced by the window start. T0, T1 and the toggle counts then
# cover the window alone, which is checked on every net. The bench's class
# package comes out as a second root, which OpenSTA refuses, so every root but
# the harness is dropped.
proc window_saif {raw saif start_ns end_ns} {
  set start [expr {round($start_ns * 1000)}]
  set input [open $raw]
  set output [open $saif w]
  set nets 0
  set depth 0
  set skipping 0
  while {[gets $input line] >= 0} {
    set trimmed [string trim $line]
    if {[regexp {^\((SAIFILE|INSTANCE|NET)\M} $trimmed -> kind]} {
      incr depth
      if {$kind eq "INSTANCE" && $depth == 2 && [lindex $trimmed 1] ne "idle_power_harness"} {
        set skipping 1
      }
    }
    if {!$skipping} {
      if {[scan $line { (%s (T0 %d) (T1 %d) (TZ %d) (TX %d) (TB %d) (TC %d))} name t0 t1 tz tx tb tc] == 7} {
        set t0 [expr {$t0 - $start}]
        if {![info exists duration] || $t0 < 0 || $t0 + $t1 + $tz + $tx != $duration} {
          error "$raw: the times of a net do not add up to the window: $line"
        }
        set line "   ($name (T0 $t0) (T1 $t1) (TZ $tz) (TX $tx) (TB $tb) (TC $tc))"
        incr nets
      } elseif {[scan $line {(DURATION %d)} total] == 1} {
        if {abs($total - round($end_ns * 1000)) > 1} {
          error "$raw: DURATION $total does not end the window $start_ns to $end_ns ns"
        }
        set duration [expr {$total - $start}]
        set line "(DURATION $duration)"
      }
      puts $output $line
    }
    if {$trimmed eq ")"} {
      incr depth -1
      if {$depth == 1} {
        set skipping 0
      }
    }
  }
  close $input
  close $output
  if {$depth != 0 || $nets == 0} {
    error "$raw is cut short or holds no net"
  }
}

set power [dict create]
set levels {}
if {[catch {
  # NETLISTS
  # The slice is measured first, inside the top's workload. Until the top has a
  # final netlist of its own, the top is simulated as RTL around the slice
  # netlists and has no figure.
  check_current $slice_run $slice_odb
  set slice_netlist [need_file $slice_run/layout/final.v "slice final netlist"]
  set levels {cmm_slice}
  if {[catch {
    check_current $top_run $top_odb
    need_file $top_run/layout/final.v "top final netlist"
  } message]} {
    lappend failures "sorell_cmm: not measured, $message"
    set slice_files [dict get [read_json designs/cmm_slice.json] files]
    set design_files {}
    foreach file [dict get [read_json design.json] files] {
      if {$file eq "rtl/cmm_rx_phy.v"} continue
      if {$file in $slice_files && $file ne "rtl/cmm_clock_gate.v"} continue
      lappend design_files $file
    }
    lappend design_files $slice_netlist
  } else {
    lappend levels sorell_cmm
    set design_files [list $slice_netlist $top_run/layout/final.v]
  }

  # SIMULATION
  # Verilator 5.046 stops with an internal error in V3Localize when tracing is
  # on and gate optimisation runs over the bench, hence -fno-gate. The bench
  # packages are left untraced, so the SAIF has the single root that OpenSTA
  # reads, and nets such as _01234_ are traced only with --trace-underscore. A module defined twice (an empty cmm_slice in the top
  # netlist) must stop the build, since either copy could be used.
  run $out/cells.log env RESULT_DIR=$out yosys -q -c scripts/idle_power/cells.tcl
  file delete -force $out/obj
  run $out/build.log verilator --binary --timing --trace-saif --trace-underscore -fno-gate -Wno-fatal -Wno-lint -Wno-style -Werror-MODDUP \
    -j $threads -Mdir $out/obj --top-module idle_power_harness --prefix Vharness \
    scripts/idle_power/trace.vlt $out/cells.v $out/icg_cells.v models/fakeram7_128x64.v models/fakeram_256x128.v \
    tb/cmm_rx_phy_model.sv tb/cmm_phy_feed_pkg.sv model/cmm_ref_pkg.sv {*}$design_files \
    tb/sorell_cmm_tb.sv scripts/idle_power/harness.sv

  # The activity is only worth the netlist's own verdict on the workload.
  run $out/bench.log $out/obj/Vharness +test=workload +period_ns=$period_ns
  set handle [open $out/bench.log]
  set bench [read $handle]
  close $handle
  set lines [lsearch -all -inline -not -regexp [split [string trim $bench] \n] {^- }]
  if {[lindex $lines end] ne "BENCH PASS"} {
    error "the workload does not pass on the netlist, see $out/bench.log"
  }
  set windows [dict create]
  foreach window {load idle} {
    foreach edge {start end} {
      if {![regexp "FIGURE ${window}_${edge}_ns (\[0-9.\]+)" $bench -> time]} {
        error "the workload printed no ${window}_${edge}_ns"
      }
      dict set windows $window $edge $time
    }
    if {[dict get $windows $window end] <= [dict get $windows $window start]} {
      error "the $window window is empty: [dict get $windows $window]"
    }
  }

  # ACTIVITY
  foreach window {load idle} {
    set start [dict get $windows $window start]
    set end [dict get $windows $window end]
    run $out/$window.log $out/obj/Vharness +test=workload +period_ns=$period_ns \
      +dump_start_ns=$start +dump_end_ns=$end +dump_file=$out/$window.raw.saif
    window_saif $out/$window.raw.saif $out/$window.saif $start $end
  }

  # POWER
  set scopes {cmm_slice idle_power_harness/bench/dut/u_slice0 sorell_cmm idle_power_harness/bench/dut}
  foreach level $levels {
    foreach window {load idle} {
      set result $out/${level}_$window.power
      file delete $result
      if {[catch {
        run $out/${level}_$window.log env LEVEL=$level CORNER=$corner SCOPE=[dict get $scopes $level] ACTIVITY=$out/$window.saif RESULT=$result \
          sta -no_splash -threads $threads -exit scripts/idle_power/power.tcl
      } message]} {
        lappend failures "$level $window: power session $message"
        continue
      }
      set handle [open $result]
      foreach line [split [string trim [read $handle]] \n] {
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
          lappend failures "$level $window: unparsed line '$line' in $result"
          continue
        }
        dict set power $level $window {*}$line
      }
      close $handle
    }
  }
} message]} {
  lappend failures $message
}

# SUMMARY
set class_bases {tree_free registers_free gates_first tree_gated logic}
set class_keys {}
foreach base $class_bases {
  foreach where {top slice} {
    lappend class_keys ${base}_$where ${base}_${where}_cells
  }
}
set format "%-11s %-6s %10s %10s %10s %10s %10s %12s"
puts [format $format level window "seq mW" "comb mW" "clock mW" "cells mW" "macro mW" "annotated %"]
set cells {}
foreach level $levels {
  foreach window {load idle} {
    if {![dict exists $power $level $window]} continue
    set figures [dict get $power $level $window]
    set missing {}
    foreach key [concat {sequential combinational clock macro annotated} $class_keys] {
      if {![dict exists $figures $key]} {
        lappend missing $key
      }
    }
    if {[llength $missing]} {
      lappend failures "$level $window: no [join $missing {, }] in the power result"
      continue
    }
    set total [expr {[dict get $figures sequential] + [dict get $figures combinational] + [dict get $figures clock]}]
    dict set cells $level $window $total
    puts [format $format $level $window \
      [format %.3f [expr {1e3 * [dict get $figures sequential]}]] [format %.3f [expr {1e3 * [dict get $figures combinational]}]] \
      [format %.3f [expr {1e3 * [dict get $figures clock]}]] [format %.3f [expr {1e3 * $total}]] \
      [format %.3f [expr {1e3 * [dict get $figures macro]}]] [format %.1f [dict get $figures annotated]]]
    if {[dict get $figures annotated] < 95.0} {
      lappend failures "$level $window: activity on only [format %.1f [dict get $figures annotated]]% of the pins"
    }
  }
}

# IDLE BREAKDOWN
# Free-running cells are those ahead of every clock gate, and the first gates
# are the gates that those cells drive. Shares are of the level's idle
# standard-cell power.
set format "%-11s %-15s %-6s %7s %10s %10s %8s"
puts ""
puts [format $format level class where cells "load mW" "idle mW" "idle %"]
set shares {}
foreach level $levels {
  if {![dict exists $cells $level load] || ![dict exists $cells $level idle]} continue
  set idle [dict get $cells $level idle]
  foreach base $class_bases {
    foreach where {top slice} {
      set key ${base}_$where
      set share [expr {$idle > 0 ? 100.0 * [dict get $power $level idle $key] / $idle : 0.0}]
      dict set shares $level $key $share
      if {[dict get $power $level idle ${key}_cells] == 0} continue
      puts [format $format $level $base $where [format %.0f [dict get $power $level idle ${key}_cells]] \
        [format %.3f [expr {1e3 * [dict get $power $level load $key]}]] [format %.3f [expr {1e3 * [dict get $power $level idle $key]}]] \
        [format %.1f $share]]
    }
  }
}
puts ""

foreach level $levels {
  if {![dict exists $cells $level load] || ![dict exists $cells $level idle]} continue
  set load [dict get $cells $level load]
  set idle [dict get $cells $level idle]
  if {$load <= 0 || $idle <= 0} {
    lappend failures "$level: no standard-cell power under load or in idle"
    continue
  }
  set ratio [expr {100.0 * $idle / $load}]
  set free 0.0
  foreach key {tree_free_top tree_free_slice registers_free_top registers_free_slice} {
    set free [expr {$free + [dict get $shares $level $key]}]
  }
  set gates [expr {[dict get $shares $level gates_first_top] + [dict get $shares $level gates_first_slice]}]
  puts "$level at $corner: idle [format %.3f [expr {1e3 * $idle}]] mW, full load [format %.3f [expr {1e3 * $load}]] mW"
  puts "$level: idle standard-cell power is [format %.1f $ratio]% of full load (limit $limit_pct%)"
  set breakdown "free-running branches [format %.1f $free]%, first clock gates [format %.1f $gates]%"
  if {$level eq "sorell_cmm"} {
    append breakdown ", top logic [format %.1f [dict get $shares $level logic_top]]%"
  }
  puts "$level: of the idle power, $breakdown"
  if {$ratio > $limit_pct} {
    lappend failures "$level: idle at [format %.1f $ratio]% of full load"
  }
}
foreach failure $failures {
  puts "  $failure"
}
puts [expr {[llength $failures] ? "IDLE POWER FAIL" : "IDLE POWER PASS"}]
exit [expr {[llength $failures] ? 1 : 0}]
