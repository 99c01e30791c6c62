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
    puts "FOUR-STATE FAIL"
    exit 1
  }
  puts "FOUR-STATE PASS"
  exit 0
}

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

# ARGUMENTS
# -rtl takes the RTL files from another directory, so that a patched copy of
# the design can be run through the same bench.
set options [dict create -rtl rtl -out build/fourstate]
foreach {name value} $argv {
  if {![dict exists $options $name] || $value eq ""} {
    fail "unknown option or missing value: $name $value"
    finish
  }
  dict set options $name $value
}
set out [dict get $options -out]
file mkdir $out
foreach tool {iverilog vvp python3 timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}
if {[llength $failures]} finish

# SOURCES
# The design files are those of the design description, with the PHY port stub
# replaced by the idle stand-in.
if {[catch {exec python3 -c "import json; print('\\n'.join(json.load(open('design.json'))\['files'\]))"} listing]} {
  fail "cannot read the file list of design.json: $listing"
  finish
}
set rtl {}
foreach file [split $listing \n] {
  if {[file tail $file] eq "cmm_rx_phy.v"} continue
  if {[file dirname $file] eq "rtl"} {
    set file [dict get $options -rtl]/[file tail $file]
  }
  lappend rtl $file
}
if {[llength $rtl] < 10} {
  fail "design.json lists only [llength $rtl] design files"
}
set sources [concat models/fakeram7_128x64.v models/fakeram_256x128.v tb/kit_icg_model.v \
  scripts/fourstate/cmm_rx_phy_idle.v $rtl scripts/fourstate/fourstate_tb.v]
foreach file $sources {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
if {[llength $failures]} finish

# SIMULATION
run_tool $out/compile.log 600 iverilog -g2012 -s fourstate_tb -o $out/fourstate.vvp {*}$sources
run_tool $out/simulation.log 600 vvp -n $out/fourstate.vvp

# RESULT
set verdict ""
set summary ""
set handle [open $out/simulation.log]
foreach line [split [string trimright [read $handle]] \n] {
  if {[regexp {^reset sampled low at edges \d+ to \d+, checked from edge \d+$} $line]} {
    puts $line
  } elseif {[regexp {^checked (\d+) cycles, (\d+) results of (\d+) expected, (\d+) failures$} $line -> checked]} {
    set summary $line
    puts $line
    if {$checked == 0} { fail "no cycle was checked" }
  } elseif {[regexp {^(edge \d+: .*|no result for tag .*)$} $line]} {
    fail $line
  } elseif {$line in {PASS FAIL}} {
    set verdict $line
  } elseif {![regexp {\$finish called at} $line]} {
    fail "unparsed simulation line: $line"
  }
}
close $handle
if {$summary eq "" || $verdict eq ""} {
  fail "simulation ended without its summary, see $out/simulation.log"
} elseif {$verdict ne "PASS"} {
  fail "bench reports $verdict"
}

finish
