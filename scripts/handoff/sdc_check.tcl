source flow/common.tcl
source scripts/handoff/slacks.tcl
set written $::env(SDC)

# NETLIST AT THE SDC'S CORNER
read_lefs
read_libraries [dict get {ss slow tt typical ff fast} $::env(CORNER)]
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

# CONSTRAINTS
# Any message while the SDC is read fails the check, because OpenSTA only
# warns about an object that the netlist lacks and goes on without it.
with_output_to_variable messages { set ::failed [catch {read_sdc $::written} ::reason] }
if {$failed} { error "$written does not read: $reason" }
if {[string trim $messages] ne ""} { error "$written reads with messages:\n$messages" }

# TIMING AGAINST THE PROJECT SDC
set handle [open $::env(SLACKS)]
set expected [read $handle]
close $handle
set measured [port_slacks]
set mismatch 0
dict for {key slack} $expected {
  puts [format "%-14s project SDC %9s ps, written SDC %9s ps" $key $slack [dict get $measured $key]]
  if {$slack eq "none" || [dict get $measured $key] eq "none"} {
    if {$slack ne [dict get $measured $key]} { set mismatch 1 }
  } elseif {abs($slack - [dict get $measured $key]) > 0.01} {
    set mismatch 1
  }
}
if {$mismatch} { error "$written times the netlist differently from the project SDC" }
