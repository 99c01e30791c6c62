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

# The net takes the buffer's name with a suffix. A net named like its driver
# loses its parasitics in a SPEF reader, which takes name:N for the
# instance's pins.
proc clock_buffer {master name x y input} {
  set buffer [odb::dbInst_create $::block $master $name]
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $::block ${name}_net]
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
set register_root [$block findInst clkbuf_registers]

# REGISTER SINKS
foreach iterm $sinks {
  $iterm connect $register_net
}

# REGISTER TREE
# The PHY clock pin stays with the registers, so it is clustered with the
# PHY interface flops beside it and shares their leaf.
clock_tree_synthesis -root_buf [kit_cell BUFx12] \
  -buf_list [lmap name $cts(buffers) {kit_cell $name}] \
  -sink_clustering_enable -sink_clustering_max_diameter $cts(leaf_diameter) -repair_clock_nets

# WIDE LEAVES
# The builder clusters no sinks on these small nets, so a leaf of the gated
# channel and station trees, or a level of the register tree that carries
# free-running registers, can reach 150 um along the spine, or hang far from
# its driver, and read up to 170 ps of slew at TT. Every leaf whose driver and registers span more than
# $cts(leaf_span) um is split into square bins of that size, and each bin
# gets a leaf buffer of its own, so all registers of the leaf stay one
# buffer deeper alike.
set leaf_master [find_master [kit_cell $cts(leaf_buffer)]]
set split_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDFH|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] < 2} continue
  set xs {}
  set ys {}
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    lappend xs [um $x]
    lappend ys [um $y]
  }
  set left [tcl::mathfunc::min {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set span_xs [concat $xs [um $driver_x]]
  set span_ys [concat $ys [um $driver_y]]
  set span [expr {[tcl::mathfunc::max {*}$span_xs] - [tcl::mathfunc::min {*}$span_xs] \
    + [tcl::mathfunc::max {*}$span_ys] - [tcl::mathfunc::min {*}$span_ys]}]
  if {$span <= $cts(leaf_span)} continue
  set bins [dict create]
  foreach iterm $registers x $xs y $ys {
    set bin [list [expr {int(($x - $left) / $cts(leaf_span))}] [expr {int(($y - $bottom) / $cts(leaf_span))}]]
    dict lappend bins $bin [list $iterm $x $y]
  }
  set index 0
  dict for {bin members} $bins {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name clkbuf_leaf_[regsub -all {\W+} [$net getName] _]_$index
    set count [llength $members]
    set leaf [clock_buffer $leaf_master $name [expr {$sum_x / $count}] [expr {$sum_y / $count}] $net]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    incr index
  }
  incr split_leaves
}
puts "wide leaves: $split_leaves split"

# GATE DRIVE
# A gate whose registers lie far from it drives the wire to its own tree's
# root from an x1 output. The control gate's root stood 109 um away, at
# 350 ps of slew at SS, and repair leaves clock nets alone, so such a gate is
# sized up.
set sized 0
foreach inst [$block getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs [um $x]
    lappend ys [um $y]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $cts(gate_span)} {
    $inst swapMaster [find_master [kit_cell $cts(gate_cell)]]
    incr sized
  }
}
puts "gate drive: $sized gates sized up"

# GATED BRANCHES
# The builder balances the clock gates' pins rather than the registers below
# them, and its first tree left the gated groups spread from 858 to 1083 ps
# at SS. Each gate is moved to a tap of the register tree that arrives early
# enough, and delay buffers in front of its clock pin bring its registers to
# the mean of the free-running registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [$driver getInst]
}

# The clock gate above a register, or "" for a free-running one.
proc gate_above {iterm} {
  while {1} {
    set inst [clock_driver $iterm]
    if {$inst eq ""} { return "" }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return $inst }
    if {![string match BUF* $master]} { return "" }
    set iterm [$inst findITerm A]
  }
}

proc under_register_root {inst} {
  while {1} {
    if {$inst eq $::register_root} { return 1 }
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set inst [clock_driver [$inst findITerm A]]
    if {$inst eq ""} { return 0 }
  }
}

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc group_mean {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [pin_arrival $pin]}] }
  return [expr {$sum / [llength $pins]}]
}

set gated [dict create]
set free_pins {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set gate [gate_above [$inst findITerm CLK]]
  if {$gate eq ""} {
    lappend free_pins [$inst getName]/CLK
  } else {
    dict lappend gated [$gate getName] [$inst getName]/CLK
  }
}
set gate_target [group_mean $free_pins]

set taps {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  if {![under_register_root $inst]} continue
  lassign [[$inst findITerm Y] getAvgXY] found x y
  lappend taps [list $net [pin_arrival [$inst getName]/Y] [um $x] [um $y]]
}

# A delay buffer is worth about $cts(gate_step) ps at SS. The tap choice
# weighs each picosecond still missing against half a micron of wire.
proc add_delay {gate chain tag} {
  set clock_pin [[$::block findInst $gate] findITerm CLK]
  lassign [$clock_pin getAvgXY] found x y
  set name delaybuf_[regsub -all {\W+} $gate _]_$tag
  set delay [clock_buffer $::delay_master $name [expr {[um $x] - 1.0}] [um $y] [$clock_pin getNet]]
  $clock_pin disconnect
  $clock_pin connect $delay
  return [concat $chain [list [$::block findInst $name]]]
}

proc retap {gate wanted tag} {
  set clock_pin [[$::block findInst $gate] findITerm CLK]
  lassign [$clock_pin getAvgXY] found gate_x gate_y
  set gate_x [um $gate_x]
  set gate_y [um $gate_y]
  set best ""
  foreach tap $::taps {
    lassign $tap net arrival x y
    if {$arrival > $wanted - 5.0} continue
    set cost [expr {abs($x - $gate_x) + abs($y - $gate_y) + 2.0 * ($wanted - $arrival)}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $arrival] }
  }
  if {$best eq ""} {
    puts [format "gate balance: %s has no tap before %.1f ps, left as it is" $gate $wanted]
    return {}
  }
  lassign $best cost net arrival
  $clock_pin disconnect
  $clock_pin connect $net
  set chain {}
  set count [expr {int(($wanted - $arrival) / $::cts(gate_step))}]
  for {set index 0} {$index < $count} {incr index} {
    set chain [add_delay $gate $chain ${tag}_$index]
  }
  return $chain
}

set chains [dict create]
dict for {gate pins} $gated {
  set below [expr {[group_mean $pins] - [pin_arrival $gate/CLK]}]
  dict set chains $gate [retap $gate [expr {$gate_target - $below}] t]
}

estimate_parasitics -placement
puts [format "gate balance: free-running registers %.1f ps, gated registers %.1f ps after the first moves" \
  $gate_target [group_mean [concat {*}[dict values $gated]]]]

# Each pass adds or takes off delay buffers where a group is still off by more
# than the tolerance, and moves a late group with no delay left to an earlier
# tap. A buffer moves a group by 25 to 50 ps, depending on the wire it adds,
# so every group keeps the step that its last change measured and changes
# only by the whole buffers that bring it closer. A change also moves the
# other groups on the same tap net, so each group changes at most
# $cts(gate_changes) times. With one fixed step and no such limit, groups
# swapped a buffer in and out on every pass.
set changes [dict create]
set steps [dict create]
set moves [dict create]
for {set pass 0} {$pass < $cts(gate_passes)} {incr pass} {
  estimate_parasitics -placement
  set worst 0.0
  set changed 0
  dict for {gate chain} $chains {
    set error [expr {[group_mean [dict get $gated $gate]] - $gate_target}]
    if {abs($error) > abs($worst)} { set worst $error }
    if {[dict exists $moves $gate]} {
      lassign [dict get $moves $gate] before count
      set measured [expr {abs($error - $before) / $count}]
      if {$measured > 5.0} { dict set steps $gate $measured }
      dict unset moves $gate
    }
    if {abs($error) <= $cts(gate_tolerance)} continue
    if {[dict exists $changes $gate] && [dict get $changes $gate] >= $cts(gate_changes)} continue
    set step [expr {[dict exists $steps $gate] ? [dict get $steps $gate] : $cts(gate_step)}]
    set count [expr {round(abs($error) / $step)}]
    if {$count == 0 || abs(abs($error) - $count * $step) >= abs($error)} continue
    if {$error < 0} {
      for {set index 0} {$index < $count} {incr index} {
        set chain [add_delay $gate $chain p${pass}_$index]
      }
      dict set moves $gate [list $error $count]
    } elseif {[llength $chain] >= $count} {
      set clock_pin [[$block findInst $gate] findITerm CLK]
      for {set index 0} {$index < $count} {incr index} {
        set last [lindex $chain end]
        set feed [[$last findITerm A] getNet]
        set net [[$last findITerm Y] getNet]
        $clock_pin disconnect
        odb::dbInst_destroy $last
        odb::dbNet_destroy $net
        $clock_pin connect $feed
        set chain [lrange $chain 0 end-1]
      }
      dict set moves $gate [list $error $count]
    } else {
      set wanted [expr {[pin_arrival $gate/CLK] - $error}]
      set clock_pin [[$block findInst $gate] findITerm CLK]
      set feed [$clock_pin getNet]
      $clock_pin disconnect
      foreach delay [lreverse $chain] {
        set net [[$delay findITerm Y] getNet]
        set feed [[$delay findITerm A] getNet]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
      }
      $clock_pin connect $feed
      set chain [retap $gate $wanted r$pass]
    }
    dict incr changes $gate
    puts [format "gate balance: %s %+.1f ps, step %.1f ps, %d buffers in its chain" $gate $error $step [llength $chain]]
    dict set chains $gate $chain
    incr changed
  }
  puts [format "gate balance: pass %d, target %.1f ps, worst group %+.1f ps, %d groups changed" $pass $gate_target $worst $changed]
  if {!$changed} break
}
set means [lmap pins [dict values $gated] {group_mean $pins}]
puts [format "gate balance: group means %.1f to %.1f ps, free-running registers %.1f ps" \
  [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [group_mean $free_pins]]

# PHY LEAF
# The PHY launches its data on its own clock pin, and the PHY interface
# registers that capture it sit behind the channel gates, which the gate
# balance has just delayed. Delay buffers go in front of the PHY pin until it
# meets the mean of those registers, or the capture of 594 data bits needs
# hold buffers.
set phy_pin [[$block findInst u_phy] findITerm clk]
set phy_registers {}
dict for {gate pins} $gated {
  if {[string match u_phy_if.* $gate]} { lappend phy_registers {*}$pins }
}
for {set stage 0} {$stage < $cts(delay_limit)} {incr stage} {
  estimate_parasitics -placement
  set error [expr {[pin_arrival u_phy/clk] - [group_mean $phy_registers]}]
  puts [format "phy leaf: %d delay buffers, %+.1f ps from the PHY interface registers" $stage $error]
  if {$error > -$cts(balance_tolerance)} break
  lassign [$phy_pin getAvgXY] found x y
  set delay [clock_buffer $delay_master delaybuf_phy_$stage [expr {[um $x] + 1.0}] [um $y] [$phy_pin getNet]]
  $phy_pin disconnect
  $phy_pin connect $delay
}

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
