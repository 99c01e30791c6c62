set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set trunk_master [find_master [kit_cell BUFx12]]
set delay_master [find_master [kit_cell $cts(delay_buffer)]]

# SLICE CLOCK PINS
# The slices get a trunk of their own along the spine. Their pins leave the
# clock net while the register tree is built, so the builder neither balances
# them against the registers nor treats them as macro sinks.
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cmm_slice"} continue
  set pin [$inst findITerm clk]
  $pin disconnect
  lappend slice_pins $pin
}
if {[llength $slice_pins] != 8} {
  error "expected eight slice clock pins, found [llength $slice_pins]"
}

proc clock_buffer {master name x y input} {
  set buffer [odb::dbInst_create $::block $master $name]
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

# ENTRY
# The clock enters on the east edge, and both trees start at the middle of
# the spine, so a repeated line carries it there first.
set columns [dict create]
set pin_ys {}
foreach pin $slice_pins {
  lassign [$pin getAvgXY] found x y
  dict lappend columns [um $x] $pin
  lappend pin_ys [um $y]
}
set column_x [lsort -real [dict keys $columns]]
set spine_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
set centre_x [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2}]
set bpin [lindex [[$block findBTerm clk] getBPins] 0]
set port_x [um [[$bpin getBBox] xMin]]

set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
    $iterm disconnect
  }
}
set repeaters [expr {int(ceil(($port_x - $centre_x) / $cts(repeater_distance)))}]
set line $clock_net
for {set index 0} {$index < $repeaters} {incr index} {
  set x [expr {$port_x - ($index + 1) * ($port_x - $centre_x) / $repeaters}]
  set line [clock_buffer $trunk_master clkbuf_entry_$index $x $spine_y $line]
}
set register_net [clock_buffer $trunk_master clkbuf_registers [expr {$centre_x + 2.0}] $spine_y $line]
foreach iterm $sinks {
  $iterm connect $register_net
}
set register_root [$block findInst clkbuf_registers]

# REGISTER TREE
# The PHY clock pin stays with the registers, so it is clustered with the
# PHY interface flops beside it and shares their leaf.
clock_tree_synthesis -root_buf [kit_cell BUFx12] \
  -buf_list [lmap name $cts(buffers) {kit_cell $name}] \
  -sink_clustering_enable -repair_clock_nets

# SLICE TRUNK
# A root at the middle of the spine drives one branch buffer for the west
# pair of columns and one for the east pair. Each column has a tap on the
# spine centre line under its slice clock pins, which feeds the north and
# the south slice of that column.
set trunk_root [clock_buffer $trunk_master clkbuf_slice_root [expr {$centre_x - 2.0}] $spine_y $line]
set branches [dict create \
  west [clock_buffer $trunk_master clkbuf_slice_west [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] $spine_y $trunk_root] \
  east [clock_buffer $trunk_master clkbuf_slice_east [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}] $spine_y $trunk_root]]
set column 0
foreach x $column_x {
  set side [expr {$column < 2 ? "west" : "east"}]
  set tap [clock_buffer $trunk_master clkbuf_slice_column_$column $x $spine_y [dict get $branches $side]]
  foreach pin [dict get $columns $x] {
    $pin connect $tap
  }
  incr column
}

# LATENCY BALANCE
# The top registers and the PHY clock pin must see the mean slice register
# clock, which is the slice pin arrival plus the slice's own tree. Delay
# buffers go in front of whichever root is early, one at a time, until the
# gap is within tolerance or changes sign.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set register_pins {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend register_pins [$inst getName]/CLK
  }
}
set slice_pin_names [lmap pin $slice_pins {format %s/clk [[$pin getInst] getName]}]
set roots [dict create registers $register_root slices [$block findInst clkbuf_slice_root]]
set_propagated_clock [all_clocks]
set last_gap 0.0
for {set stage 0} {1} {incr stage} {
  estimate_parasitics -placement
  set slices_mean [expr {[mean_arrival $slice_pin_names] + $cts(slice_latency)}]
  set registers_mean [mean_arrival $register_pins]
  set gap [expr {$slices_mean - $registers_mean}]
  puts [format "clock balance: %d delay buffers, slice registers %.1f ps, top registers %.1f ps" \
    $stage $slices_mean $registers_mean]
  if {abs($gap) <= $cts(balance_tolerance)} break
  if {$stage > 0 && $gap * $last_gap < 0} break
  set last_gap $gap
  if {$stage >= $cts(delay_limit)} {
    error [format "clock balance still %.1f ps apart after %d delay buffers" $gap $stage]
  }

  set late [expr {$gap > 0 ? "registers" : "slices"}]
  set root [dict get $roots $late]
  set root_input [$root findITerm A]
  set feed [$root_input getNet]
  lassign [$root_input getAvgXY] found x y
  set delay [clock_buffer $delay_master delaybuf_${late}_$stage [expr {[um $x] - 1.0}] [um $y] $feed]
  $root_input disconnect
  $root_input connect $delay
  dict set roots $late [$block findInst delaybuf_${late}_$stage]
}
detailed_placement
