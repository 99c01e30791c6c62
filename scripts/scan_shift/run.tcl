set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
cd $root

set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "error: $text"
}

proc finish {} {
  foreach text $::failures {
    puts "failed: $text"
  }
  if {[llength $::failures]} {
    puts "SCAN SHIFT FAIL"
    exit 1
  }
  puts "SCAN SHIFT PASS"
  exit 0
}

# A tool that exits non-zero, times out or cannot start ends the run.
proc run_tool {log seconds args} {
  if {[catch {exec timeout $seconds {*}$args >& $log} message]} {
    if {[file exists $log]} {
      set handle [open $log]
      set lines [split [string trimright [read $handle]] \n]
      close $handle
      puts [join [lrange $lines end-19 end] \n]
    }
    fail "[lindex $args 0] failed ([lindex [split $message \n] 0]), see $log"
    finish
  }
}

# The final database of a level, which is the one that sign-off reads.
# SLICE_ODB and TOP_ODB point at other copies.
source scripts/level_inputs.tcl

proc final_database {level} {
  set odb [dict get [list cmm_slice $::slice_odb sorell_cmm $::top_odb] $level]
  if {![file isfile $odb]} {
    fail "missing final database of $level: $odb"
    finish
  }
  puts "database $odb ([clock format [file mtime $odb] -format {%Y-%m-%d %H:%M:%S}], sha256 [string range [lindex [exec sha256sum $odb] 0] 0 15])"
  return $odb
}

# ARGUMENTS
set level [lindex $argv 0]
set expected_chains [dict create cmm_slice 3 sorell_cmm 27]
if {![dict exists $expected_chains $level]} {
  fail "level must be cmm_slice or sorell_cmm, not '$level'"
  finish
}
set options [dict create -netlist "" -slice-netlist "" -out build/scan_shift/$level]
foreach {name value} [lrange $argv 1 end] {
  if {![dict exists $options $name] || $value eq ""} {
    fail "unknown option or missing value: $name $value"
    finish
  }
  dict set options $name $value
}
set out [dict get $options -out]
file mkdir $out
foreach tool {openroad yosys iverilog vvp timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file {tb/kit_icg_model.v models/kit_icg_sizes.v models/fakeram7_128x64.v models/fakeram_256x128.v rtl/cmm_rx_phy.v} {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
if {[llength $failures]} finish

# NETLISTS
# The slice netlist stands in for every slice instance of the top.
proc level_netlist {level given out} {
  if {$given ne ""} {
    if {![file exists $given]} {
      fail "missing netlist $given"
      finish
    }
    puts "netlist $given"
    return $given
  }
  set netlist $out/$level.v
  set ::env(SCAN_DB) [final_database $level]
  set ::env(SCAN_NETLIST) $netlist
  run_tool $out/export_$level.log 600 openroad -no_splash -threads 4 -exit scripts/scan_shift/export.tcl
  puts "netlist $netlist"
  return $netlist
}

set netlists {}
if {$level eq "sorell_cmm"} {
  lappend netlists [level_netlist cmm_slice [dict get $options -slice-netlist] $out]
}
lappend netlists [level_netlist $level [dict get $options -netlist] $out]

# CHAIN TRACE
set ::env(SCAN_LEVEL) $level
set ::env(SCAN_OUT) $out
set ::env(SCAN_NETLISTS) $netlists
file delete $out/chains.txt
run_tool $out/trace.log 1800 openroad -no_splash -threads 4 -exit scripts/scan_shift/trace.tcl

set chains [dict get $expected_chains $level]
set traced [dict create]
set port_counts ""
set register_line ""
set handle [open $out/chains.txt]
foreach line [split [string trimright [read $handle]] \n] {
  if {[regexp {^ports (\d+) (\d+)$} $line -> inputs outputs]} {
    set port_counts [list $inputs $outputs]
  } elseif {[regexp {^chain (\d+) flops (\d+) inversions (\d+) latches (\d+) gates (\d+)$} $line -> chain flops inversions latches gates]} {
    dict set traced $chain [list $flops [expr {$inversions % 2}] $latches $gates]
  } elseif {[regexp {^chain (\d+) broken (.*)$} $line -> chain reason]} {
    dict set traced $chain broken
    fail "chain $chain in the netlist: $reason"
  } elseif {[regexp {^registers (\d+) unchained (\d+) plain (\d+)$} $line -> scan_flops unchained plain]} {
    set register_line $line
    puts "scan flops $scan_flops, on no chain $unchained, registers without scan $plain"
    if {$unchained > 0} { fail "$unchained scan flops are on no chain" }
    if {$plain > 0} { fail "$plain registers have no scan" }
  } else {
    fail "unparsed trace line: $line"
  }
}
close $handle
if {$port_counts ne [list $chains $chains]} {
  fail "netlist has scan_in and scan_out counts '$port_counts', the level has $chains chains"
}
if {$register_line eq ""} {
  fail "trace gave no register count"
}
set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $traced $chain]} {
    fail "chain $chain was not traced"
  } elseif {[dict get $traced $chain] ne "broken"} {
    set longest [expr {max($longest, [lindex [dict get $traced $chain] 0])}]
  }
}

# CELL MODELS
# Functions come from the kit Liberty at the typical corner, all three flavours.
# Yosys skips the clock gates, which have no function there, so the behavioural
# clock-gate model is added.
set liberty {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                 SIMPLE_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
    set file $lib_dir/asap7sc7p5t_[format $group $vt]
    if {![file exists $file]} {
      fail "missing $file"
      finish
    }
    append liberty "read_liberty -ignore_miss_func $file; "
  }
}
run_tool $out/cells.log 600 yosys -q -p "$liberty write_verilog -noattr $out/kit_cells.v"

# SIMULATION
set cycles [expr {$longest + 200}]
set defines [expr {$level eq "sorell_cmm" ? "-DLEVEL_SORELL_CMM" : ""}]
set phy [expr {$level eq "sorell_cmm" ? "rtl/cmm_rx_phy.v" : ""}]
run_tool $out/compile.log 1800 iverilog -g2012 {*}$defines -s scan_shift_tb -o $out/scan_shift.vvp \
  $out/kit_cells.v $out/physical_cells.v tb/kit_icg_model.v models/kit_icg_sizes.v models/fakeram7_128x64.v models/fakeram_256x128.v \
  {*}$phy {*}$netlists scripts/scan_shift/scan_shift_tb.v
run_tool $out/simulation.log 3600 vvp -n $out/scan_shift.vvp +cycles=$cycles

set measured [dict create]
set summary ""
set verdict ""
set handle [open $out/simulation.log]
foreach line [split [string trimright [read $handle]] \n] {
  if {[regexp {^chain (\d+) delay (\d+) inversion ([01]) compared (\d+)$} $line -> chain delay inversion compared]} {
    dict set measured $chain [list $delay $inversion]
  } elseif {[regexp {^chain (\d+) (no data|too long.*|mismatch.*)$} $line -> chain reason]} {
    dict set measured $chain $reason
    fail "chain $chain in simulation: $reason"
  } elseif {[regexp {^chains (\d+) cycles (\d+) failures (\d+)$} $line -> count]} {
    set summary $line
    if {$count != $chains} { fail "bench built with $count chains, the level has $chains" }
  } elseif {$line in {PASS FAIL}} {
    set verdict $line
  } elseif {![regexp {\$finish called at} $line]} {
    fail "unparsed simulation line: $line"
  }
}
close $handle
if {$summary eq "" || $verdict eq ""} {
  fail "simulation ended without its summary, see $out/simulation.log"
}

# COMPARISON
# A chain passes when the simulated delay equals its flop count in the netlist
# and the simulated inversion equals the parity of its inverting stages.
puts [format "%-6s %-7s %-7s %-8s %-6s %-10s %-10s %s" chain flops latches gates parity delay inversion result]
for {set chain 0} {$chain < $chains} {incr chain} {
  set netlist [expr {[dict exists $traced $chain] ? [dict get $traced $chain] : "missing"}]
  set simulated [expr {[dict exists $measured $chain] ? [dict get $measured $chain] : "missing"}]
  if {[llength $netlist] == 4} {
    lassign $netlist flops parity latches gates
  } else {
    lassign {- - - -} flops parity latches gates
  }
  if {[llength $simulated] == 2 && [string is integer -strict [lindex $simulated 0]]} {
    lassign $simulated delay inversion
  } else {
    lassign {- -} delay inversion
  }
  if {$flops ne "-" && $delay ne "-" && $flops == $delay && $parity == $inversion} {
    set result ok
  } else {
    set result wrong
    if {$flops ne "-" && $delay ne "-"} {
      fail "chain $chain delivers after $delay cycles with inversion $inversion, the netlist has $flops flops and parity $parity"
    } elseif {$simulated eq "missing"} {
      fail "chain $chain has no simulation result"
    }
  }
  puts [format "%-6s %-7s %-7s %-8s %-6s %-10s %-10s %s" $chain $flops $latches $gates $parity $delay $inversion $result]
}
if {[dict size $measured] != $chains} {
  fail "simulation reported [dict size $measured] chains, the level has $chains"
}

finish
