set block [ord::get_db_block]
set tree_vt [expr {[info exists cts(tree_vt)] ? $cts(tree_vt) : [lindex $vts 0]}]
set buffer_master [find_master [kit_cell BUFx12 $tree_vt]]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of its own and delay
# every register branch to match it. The SRAM clock pins leave the clock net
# for the build and get a branch of their own afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set source [$pin getNet]
  $pin disconnect
  lappend srams $pin
}

# REGISTER TREE
# Buffers of one flavour throughout, by default the flops' own.
clock_tree_synthesis -root_buf [kit_cell BUFx12 $tree_vt] \
  -buf_list [lmap name $cts(buffers) {kit_cell $name $tree_vt}] \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

proc new_buffer {name x y input} {
  set buffer [odb::dbInst_create $::block $::buffer_master sram_clkbuf_$name]
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $::block sram_clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# SRAM BRANCH
# One buffer for each macro column, beside the clock pins in its channel,
# fed by a root buffer at the foot of the macro band. SRAM read data has
# 218 ps of clock-to-output and the SRAM inputs need 50 ps of hold, so the
# branch is made to arrive $cts(sram_lead) ps ahead of the registers, and
# buffers are added in front of its root until it does.
set columns [dict create]
foreach pin $srams {
  set box [[$pin getInst] getBBox]
  dict lappend columns [$box xMin] $pin
}
set root_net [odb::dbNet_create $block sram_clknet_root]
$root_net setSigType CLOCK
set feet {}
set column 0
dict for {left pins} $columns {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs [um $x]
    lappend ys [um $y]
  }
  set box [[[lindex $pins 0] getInst] getBBox]
  set x [lindex $xs 0]
  # The rows start at the macro halo, where the nearest M5 strap loses its
  # rail vias. A column buffer at the row end gave the slice's worst static
  # drop, so it stands 4 um into the channel, past the first full strap.
  set x [expr {$x < [um [expr {([$box xMin] + [$box xMax]) / 2}]] ? $x - 5.0 : $x + 4.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set net [new_buffer column_$column $x $y $root_net]
  foreach pin $pins { $pin connect $net }
  lappend feet [list $x [tcl::mathfunc::min {*}$ys]]
  incr column
}
set foot_x [expr {([tcl::mathfunc::min {*}[lmap foot $feet {lindex $foot 0}]] + [tcl::mathfunc::max {*}[lmap foot $feet {lindex $foot 0}]]) / 2}]
set foot_y [expr {[tcl::mathfunc::min {*}[lmap foot $feet {lindex $foot 1}]] - 25.0}]
set root [odb::dbInst_create $block $buffer_master sram_clkbuf_root]
$root setLocation [dbu $foot_x] [dbu $foot_y]
$root setPlacementStatus PLACED
[$root findITerm A] connect $source
[$root findITerm Y] connect $root_net

# GLOBAL ROUTES
# The balance and the SRAM lead are judged on global routes, because
# placement estimates put the long branch wires some 120 ps slower than they
# route. The kit's layer values still make long clock wires slower than
# extraction does, far more on the gated branches than on the delay-buffer
# chains. Scaling the wire resistance and capacitance by cts(wire_rc_scale)
# brought the global-route clock arrivals of the routed slice of c3d65cc to
# within 3 ps (one standard deviation) of its extracted ones, so this step
# scales them and restores the kit's values at its end.
set handle [open $rc_script]
set layer_values [regexp -all -inline -line {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} [read $handle]]
close $handle
lassign $cts(wire_rc_scale) resistance_scale capacitance_scale
foreach {line layer resistance capacitance} $layer_values {
  set_layer_rc -layer $layer -resistance [expr {$resistance * $resistance_scale}] \
    -capacitance [expr {$capacitance * $capacitance_scale}]
}
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)
global_route
estimate_parasitics -global_routing

# REGISTER CLOCK PINS
# Keyed by database name, since the timer escapes the brackets of bus bits.
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  dict set register_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $pin
}

# BRANCH BALANCE
# The builder balances the gated branches on its own delay estimate, which
# leaves whole branches 20 to 30 ps apart on routed wires: the free-running
# and boundary-gate branches run late behind their delay buffers and the
# stage-8 word registers run early. Every branch is brought to one target,
# $cts(balance_advance) ps ahead of the builder's mean. Delay buffers come out
# of branches that are late by more than half a buffer, then each tree buffer,
# from the root down, takes the size that brings the registers under its
# parent closest to the target.
proc tree_walk {} {
  global block register_pins children below parent order
  set children [dict create]
  set below [dict create]
  set parent [dict create]
  set order {}
  set queue [list [list "" [[$block findBTerm clk] getNet]]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item owner net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[dict exists $register_pins $name/[[$iterm getMTerm] getName]]} {
        dict lappend below $owner $name/[[$iterm getMTerm] getName]
        continue
      }
      if {[regexp {^(sram_clkbuf|clkload)} $name]} continue
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      if {![regexp {^(BUF|ICG)} $master]} continue
      set next $owner
      if {[string match BUF* $master]} {
        dict lappend children $owner $name
        dict set parent $name $owner
        lappend order $name
        set next $name
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list $next [$out getNet]] }
      }
    }
  }

  # registers below each buffer, leaves first
  foreach name [lreverse $order] {
    set pins [expr {[dict exists $below $name] ? [dict get $below $name] : {}}]
    if {[dict exists $children $name]} {
      foreach child [dict get $children $name] { lappend pins {*}[dict get $below $child] }
    }
    dict set below $name $pins
  }
}

proc branch_error {names target} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [arrival [dict get $::register_pins $name]] - $target}]
  }
  return [expr {$sum / max(1, [llength $names])}]
}

proc branch_cost {names target} {
  set sum 0.0
  foreach name $names {
    set error [expr {[arrival [dict get $::register_pins $name]] - $target}]
    set sum [expr {$sum + $error * $error}]
  }
  return $sum
}

proc output_slew {name} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]]] {
    if {[get_property $pin direction] ne "input"} continue
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

proc register_range {} {
  set values [lmap pin [dict values $::register_pins] {arrival $pin}]
  return [format "%.1f to %.1f ps, mean %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [mean_arrival [dict values $::register_pins]]]
}

tree_walk
set target [expr {[mean_arrival [dict values $register_pins]] - $cts(balance_advance)}]
puts "balance: builder's tree [register_range]"

# Delay buffers
set removed 0
while {1} {
  set chosen {}
  set passed {}
  foreach name $order {
    if {![string match delaybuf* $name]} continue
    if {[dict get $parent $name] in $passed} {
      lappend passed $name
      continue
    }
    set delay [expr {[arrival [get_pins $name/Y]] - [arrival [get_pins $name/A]]}]
    if {[branch_error [dict get $below $name] $target] < 0.5 * $delay} continue
    lappend chosen $name
    lappend passed $name
  }
  if {![llength $chosen]} break
  global_route -start_incremental
  foreach name $chosen {
    set buffer [$block findInst $name]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  tree_walk
}
puts "balance: $removed delay buffers removed, [register_range]"

# Sizes
# Resizing a buffer drops the estimated parasitics of its nets, and the timer
# then reads them as ideal wires. The global-route parasitics are written out
# and read back as SPEF for the sizing, which keeps them on the nets.
estimate_parasitics -global_routing -spef_file $out/4_cts_balance.spef
foreach corner $cts(corners) {
  read_spef -corner $corner $out/4_cts_balance_$corner.spef
}
set sizes [lmap size $cts(balance_sizes) {kit_cell $size $tree_vt}]
for {set pass 0} {$pass < $cts(balance_passes)} {incr pass} {
  set resized 0
  foreach name $order {
    set pins [dict get $below $name]
    if {![llength $pins] || abs([branch_error $pins $target]) < $cts(balance_tolerance)} continue
    set up [dict get $parent $name]
    set scope [expr {$up eq "" ? $pins : [dict get $below $up]}]
    set size [[[$block findInst $name] getMaster] getName]
    set best $size
    set best_cost [branch_cost $scope $target]
    foreach trial $sizes {
      if {$trial eq $size} continue
      replace_cell $name $trial
      if {[output_slew $name] > $cts(balance_slew)} continue
      set cost [branch_cost $scope $target]
      if {$cost < $best_cost - 1.0} {
        set best $trial
        set best_cost $cost
      }
    }
    replace_cell $name $best
    if {$best ne $size} { incr resized }
  }
  puts "balance: pass $pass, $resized buffers resized, [register_range]"
}
estimate_parasitics -global_routing
foreach corner $cts(corners) {
  file delete $out/4_cts_balance_$corner.spef
}
puts "balance: re-estimated, [register_range]"

# SRAM LEAD
# The root hangs on the gated root net. Buffers go in front of it, one at a
# time, while the branch is still further ahead than it needs to be.
set sram_pins [lmap pin $srams {get_pins [[$pin getInst] getName]/clk}]
set head $root
for {set stage 0} {1} {incr stage} {
  set lead [expr {[mean_arrival [dict values $register_pins]] - [mean_arrival $sram_pins]}]
  puts [format "sram branch: %d delay buffers, %.1f ps ahead of the registers" $stage $lead]
  if {$lead <= $cts(sram_lead) || $stage >= 24} break
  global_route -start_incremental
  set link [odb::dbNet_create $block sram_clknet_delay_$stage]
  $link setSigType CLOCK
  [$head findITerm A] disconnect
  [$head findITerm A] connect $link
  set head [odb::dbInst_create $block $buffer_master sram_clkbuf_delay_$stage]
  $head setLocation [dbu $foot_x] [dbu [expr {$foot_y - 0.27 * ($stage + 1)}]]
  $head setPlacementStatus PLACED
  [$head findITerm A] connect $source
  [$head findITerm Y] connect $link
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# ESTIMATES FOR REPAIR
# The kit's layer values come back for the rest of the stage, but the clock
# wires keep the scale. Timing repair here works on placement estimates, in
# which the unscaled M5 clock wires put the boundary and free-running
# branches some 26 ps ahead of the gated ones, and hold repair then filled
# the boundary fan-out with buffers until it hit the resizer's buffer limit.
source $rc_script
foreach {line layer resistance capacitance} $layer_values {
  if {$layer ne "M5"} continue
  set_wire_rc -clock -resistance [expr {$resistance * $resistance_scale}] \
    -capacitance [expr {$capacitance * $capacitance_scale}]
}
