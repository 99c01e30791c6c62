# Register clock pins whose slew at the typical corner, where the clock slew
# limit applies, is over a given figure, on extracted parasitics. The finish
# session repairs the slow and fast corners only, so this runs in a session
# of its own and hands it the list.
source flow/common.tcl
read_libraries typical
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_mode
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set limit $::env(SLEW_LIMIT)
set handle [open $::env(PIN_LIST) w]
set count 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double $slew]} {
    error "no slew at [get_full_name $pin]"
  }
  incr count
  if {$slew > $limit} {
    puts $handle [list [get_full_name $pin] [format %.1f $slew]]
  }
}
close $handle
if {$count == 0} { error "no register clock pins found" }
puts "eco_clock: $count register clock pins read at the typical corner"
