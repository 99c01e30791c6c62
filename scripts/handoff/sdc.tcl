source flow/common.tcl
source scripts/handoff/slacks.tcl
set mode $::env(MODE)
set written $::env(SDC_OUT)
# One file a corner: the port delays follow the clock arrivals, which differ
# by corner.
set corner [dict get {ss slow tt typical ff fast} $::env(CORNER)]

# FINAL LAYOUT AT THE CORNER
read_libraries $corner
read_db $out/6_final.odb
read_spef $out/6_final.spef
set ::clock_tree_built 1
read_mode $mode
set_propagated_clock [all_clocks]

# REFERENCE TIMING
set handle [open $::env(SLACKS) w]
puts $handle [port_slacks]
close $handle

# CLOCK ARRIVALS AT THE REFERENCE PINS
# OpenSTA adds the late arrival at the reference pin to a port delay on a
# setup path and the early arrival on a hold path, at inputs and outputs alike.
set arrivals {}
foreach {key pin} [array get ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set times [::clock_arrival::edges $vertex rise $side]
    if {![dict exists $times [list $clock $corner rise]]} {
      error "no rising arrival of $clock at $label at $corner"
    }
    dict set arrivals $label $side [sta::time_sta_ui [dict get $times [list $clock $corner rise]]]
  }
}

# WRITE AND RESOLVE
set raw $::env(SLACKS).sdc
write_sdc -digits 6 $raw
set handle [open $raw]
set lines [split [read $handle] \n]
close $handle

proc round_numbers {line} {
  set words {}
  foreach word [split $line " "] {
    if {[regexp {^-?[0-9]+\.[0-9]+$} $word]} {
      set word [format %.3f $word]
      regsub {\.?0+$} $word {} word
      if {$word in {"" "-"}} { set word 0 }
    }
    lappend words $word
  }
  return [join $words " "]
}

set sources [join [dict get $sdc_files $mode] ", "]
set result [list "# Written by scripts/handoff/sdc.tcl from $out/6_final.odb and $sources, with the port delays resolved at the clock arrivals of corner [string toupper $::env(CORNER)]"]
foreach line $lines {
  if {[string match "# Created by write_sdc" $line] || [regexp {^# \w{3} \w{3} } $line]} continue
  if {[string match "####*" $line] && [string match "####*" [lindex $result end]]} continue
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{(.+?)\}\] (.*)$} $line -> command kind delay middle label rest]} {
    if {![dict exists $arrivals $label]} { error "write_sdc names reference pin $label, which the SDC did not choose" }
    if {[regexp {(^| )-max( |$)} $middle]} {
      set side max
    } elseif {[regexp {(^| )-min( |$)} $middle]} {
      set side min
    } else {
      error "port delay without -min or -max: $line"
    }
    if {$kind eq "input"} {
      set delay [expr {$delay + [dict get $arrivals $label $side]}]
    } else {
      set delay [expr {$delay - [dict get $arrivals $label $side]}]
    }
    set line "$command [format %.6f $delay] $middle $rest"
  } elseif {[string match "*-reference_pin*" $line]} {
    error "unresolved reference pin: $line"
  }
  lappend result [round_numbers $line]
}

set handle [open $written w]
puts -nonewline $handle [join $result \n]
close $handle
file delete $raw
