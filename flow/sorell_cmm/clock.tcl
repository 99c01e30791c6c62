set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set trunk_master [find_master [kit_cell $cts(trunk_buffer)]]
set delay_master [find_master [kit_cell $cts(delay_buffer)]]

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

# A master swap by odb alone left the timer with the old cell's delays in
# this session, so cells change size through the timer.
proc resize {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
}

# SINKS
# Every sink leaves the port's net. The slice pins are grouped by column.
set columns [dict create]
set pin_ys {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  $iterm disconnect
  if {[[$inst getMaster] getName] eq "cmm_slice"} {
    lassign [$iterm getAvgXY] found x y
    dict lappend columns [um $x] $iterm
    lappend pin_ys [um $y]
  } else {
    lappend top_sinks $iterm
  }
}
if {[llength [concat {*}[dict values $columns]]] != 8 || [dict size $columns] != 4} {
  error "expected eight slice clock pins in four columns"
}
set column_x [lsort -real [dict keys $columns]]
set spine_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
set centre_x [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2}]
set bpin [lindex [[$block findBTerm clk] getBPins] 0]
set port_x [um [[$bpin getBBox] xMin]]

# TRUNK
# A repeated line from the port to the middle of the spine, then a centre
# buffer, a branch buffer for each pair of columns and a tap at each column,
# all on the spine centre line, so every tap sees the same wire and the same
# stages.
set trunk_nets {}
set line $clock_net
set repeaters [expr {int(ceil(($port_x - $centre_x) / $cts(repeater_distance)))}]
for {set index 1} {$index <= $repeaters} {incr index} {
  set x [expr {$port_x - $index * ($port_x - $centre_x) / $repeaters}]
  set line [clock_buffer $trunk_master clkbuf_trunk_$index $x $spine_y $line]
  lappend trunk_nets $line
}
set taps {}
foreach side {0 1} {
  set left [lindex $column_x [expr {2 * $side}]]
  set right [lindex $column_x [expr {2 * $side + 1}]]
  set branch [clock_buffer $trunk_master clkbuf_branch_$side [expr {($left + $right) / 2}] $spine_y $line]
  lappend trunk_nets $branch
  foreach x [list $left $right] {
    set tap [clock_buffer $trunk_master clkbuf_tap_[llength $taps] $x $spine_y $branch]
    lappend trunk_nets $tap
    lappend taps $tap
    foreach pin [dict get $columns $x] {
      $pin connect $tap
    }
  }
}

# Double width and spacing on every trunk net
create_ndr -name clock_trunk -spacing *2 -width *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# GATED LEAVES
# Every gate drives its registers through one level of leaf buffers, one for
# each square bin of $cts(leaf_span) um, so every gated register sits the
# same number of stages below its gate. A gate whose leaves span more than
# $cts(gate_span) um gets a stronger cell.
set leaf_nets {}
proc bin_leaves {net prefix} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend registers $iterm }
  }
  set bins [dict create]
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    dict lappend bins [list [expr {int([um $x] / $::cts(leaf_span))}] [expr {int([um $y] / $::cts(leaf_span))}]] \
      [list $iterm [um $x] [um $y]]
  }
  # A bin of a few registers would give a fast leaf that no size can slow
  # down to the rest, so it joins the nearest bin that is full enough.
  set full [dict filter $bins script {bin members} {expr {[llength $members] >= $::cts(leaf_min)}}]
  if {[dict size $full] > 0} {
    dict for {bin members} $bins {
      if {[dict exists $full $bin]} continue
      lassign $bin column row
      set best ""
      dict for {other others} $full {
        lassign $other other_column other_row
        set distance [expr {abs($column - $other_column) + abs($row - $other_row)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $other] }
      }
      dict lappend full [lindex $best 1] {*}$members
    }
    set bins $full
  }
  # A bin of more than $cts(leaf_max) registers, or one that merging made
  # longer than $cts(leaf_span) um, is cut along its longer side into parts
  # of equal count, each of $cts(leaf_min) registers or more. The tree
  # stage's slews come from scaled global routes; on extracted parasitics
  # leaves of up to 75 registers and 96 um put 427 register clock pins over
  # 55 ps at TT, all on leaves of 21 registers or more.
  set parts {}
  dict for {bin members} $bins {
    set count [llength $members]
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set groups [expr {max(int(ceil(double($count) / $::cts(leaf_max))), int(ceil(max($width, $height) / $::cts(leaf_span))))}]
    set groups [expr {max(1, min($groups, $count / $::cts(leaf_min)))}]
    set members [lsort -real -index [expr {$width >= $height ? 1 : 2}] $members]
    for {set group 0} {$group < $groups} {incr group} {
      lappend parts [lrange $members [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    }
  }
  set index 0
  foreach members $parts {
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set size [lindex $::cts(leaf_sizes) end]
    foreach {limit name} $::cts(leaf_fanout) {
      if {[llength $members] <= $limit} { set size $name; break }
    }
    set leaf [clock_buffer [find_master [kit_cell $size]] ${prefix}_$index $x $y $net]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    lappend ::leaf_nets $leaf
    incr index
  }
}
set sized 0
foreach pin $top_sinks {
  if {![string match ICG* [[[$pin getInst] getMaster] getName]]} continue
  set gate [$pin getInst]
  set net [[$gate findITerm GCLK] getNet]
  bin_leaves $net clkbuf_leaf_[regsub -all {\W+} [$gate getName] _]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs [um $x]
    lappend ys [um $y]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $cts(gate_span)} {
    resize $gate [find_master [kit_cell $cts(gate_cell)]]
    incr sized
  }
  set leaf_xs {}
  set leaf_ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend leaf_xs [um $x]
    lappend leaf_ys [um $y]
  }
  set x [expr {([tcl::mathfunc::min {*}$leaf_xs] + [tcl::mathfunc::max {*}$leaf_xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$leaf_ys] + [tcl::mathfunc::max {*}$leaf_ys]) / 2}]
  $gate setLocation [dbu $x] [dbu $y]
}
puts "gated leaves: [llength $leaf_nets] leaf buffers, $sized gates sized up"

# REGIONS
# Each top sink belongs to the column nearest to it along the spine, a
# gate by where it now stands.
proc nearest_column {x} {
  set best 0
  for {set index 1} {$index < [llength $::column_x]} {incr index} {
    if {abs($x - [lindex $::column_x $index]) < abs($x - [lindex $::column_x $best])} { set best $index }
  }
  return $best
}

set gates [dict create]
set free [dict create]
set phy_pin ""
foreach iterm $top_sinks {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [$iterm getAvgXY] found x y
  set band [expr {[um $y] < $spine_y - $cts(band_half) ? "s" : [um $y] > $spine_y + $cts(band_half) ? "n" : "m"}]
  set region [nearest_column [um $x]]$band
  if {[string match ICG* $master]} {
    dict lappend gates $region $iterm
  } elseif {[$inst getName] eq "u_phy"} {
    set phy_pin $iterm
  } else {
    dict lappend free $region $iterm
  }
}
if {$phy_pin eq ""} { error "no PHY clock pin on the clock net" }

# REGION BRANCHES
# Each tap feeds one delay line for the top. Its end drives the region's
# gated net, whose sinks are the gates' clock pins, and a short line to the
# region's free-running net, which makes up for the gate and its leaf.
set gated_nets {}
set free_nets {}
proc delay_line {name x y input count} {
  set net $input
  for {set index 0} {$index < $count} {incr index} {
    set net [clock_buffer $::delay_master delaybuf_${name}_$index [expr {$x + 0.5 * $index}] $y $net]
  }
  return $net
}
proc centroid {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs [um $x]
    lappend ys [um $y]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set line_ends [dict create]
foreach region [lsort -unique [concat [dict keys $gates] [dict keys $free]]] {
  set column [string index $region 0]
  set x [lindex $column_x $column]
  set end [delay_line region_$region [expr {$x + 1.0}] [expr {$spine_y - 1.0}] [lindex $taps $column] $cts(region_delay)]
  dict set line_ends $region $end
  if {[dict exists $gates $region]} {
    lassign [centroid [dict get $gates $region]] root_x root_y
    set root [clock_buffer $trunk_master clkbuf_region_$region $root_x $root_y $end]
    foreach pin [dict get $gates $region] { $pin connect $root }
    lappend gated_nets $root
  }
  if {[dict exists $free $region]} {
    set free_end [delay_line free_$region [expr {$x + 1.0}] [expr {$spine_y + 1.0}] $end $cts(free_delay)]
    lassign [centroid [dict get $free $region]] root_x root_y
    set free_root [clock_buffer $trunk_master clkbuf_free_$region $root_x $root_y $free_end]
    foreach pin [dict get $free $region] { $pin connect $free_root }
    lappend free_nets $free_root
  }
}

# LOCAL TREES
clock_tree_synthesis -clk_nets [lmap net [concat $gated_nets $free_nets] {$net getName}] \
  -root_buf [kit_cell BUFx12] -buf_list [lmap name $cts(buffers) {kit_cell $name}] \
  -sink_clustering_enable -sink_clustering_max_diameter $cts(leaf_diameter) -repair_clock_nets
set_propagated_clock [all_clocks]

# A leaf buffer or gate stands at the centre of its sinks, which falls on a
# slice where a group spans the PHY strip and the spine, and a route from a
# cell on a slice crosses gcells that have no track. The new cells are
# therefore legalized before the routes that the balance reads.
detailed_placement

# GLOBAL ROUTES
# The balance is judged on global routes, since placement estimates put the
# local trees some 20 ps ahead of the slice pins against global routes.
# The kit's layer values make clock wires slower than extraction does, so
# they are scaled by cts(wire_rc_scale) for this step, the factors that
# brought the slice's global-route clock arrivals to its extracted ones.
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
global_route -allow_congestion
estimate_parasitics -global_routing

# Every change to the tree is routed incrementally before it is measured.
# The PHY blocks M1 to M7 up to its pins, so the gcells along its east edge
# hold exactly one track for each pin there. A reroute that meets them can
# leave an overflow of one, which the routing stage's full global route
# clears, so the reroutes here allow it.
proc reroute {script} {
  global_route -start_incremental
  uplevel 1 $script
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

# TARGET
# The top registers must meet the mean slice register clock, which is the
# slice pin arrival plus the slice's own tree.
proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set slice_pin_names {}
foreach tap $taps {
  foreach iterm [$tap getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $::delay_master} {
      if {[[[$iterm getInst] getMaster] getName] eq "cmm_slice"} { lappend slice_pin_names [[$iterm getInst] getName]/clk }
    }
  }
}
set target [expr {[mean [lmap pin $slice_pin_names {pin_arrival $pin}]] + $cts(slice_latency)}]

# Registers below each clock cell that drives them directly, and below each
# gate and region line.
proc register_pin {iterm} {
  return [regexp {^(SDFH|DLL)} [[[$iterm getInst] getMaster] getName]]
}
proc below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[register_pin $iterm]} {
      lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set inst [$iterm getInst]
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set next [$inst findITerm $output]
    if {$next ne "NULL" && [$next getNet] ne "NULL"} { lappend found {*}[below [$next getNet]] }
  }
  return $found
}

# REGION LINES
# Delay buffers go into each region's line until the gated group at the
# $cts(region_quantile) share of its registers' means meets the target, and
# into its free-running line until those registers meet it too. The later
# groups are left for the gate balance, which can speed a gate up further
# than it can slow one down.
proc line_end {name} {
  set count 0
  while {[$::block findInst delaybuf_${name}_$count] ne "NULL"} { incr count }
  return $count
}
proc lengthen {name count} {
  set last [expr {[line_end $name] - 1}]
  set cell [$::block findInst delaybuf_${name}_$last]
  set output [[$cell findITerm Y] getNet]
  lassign [$cell getLocation] x y
  set loads [lmap iterm [$output getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  foreach iterm $loads { $iterm disconnect }
  set net $output
  for {set index 0} {$index < $count} {incr index} {
    set number [expr {$last + 1 + $index}]
    set net [clock_buffer $::delay_master delaybuf_${name}_$number [expr {[um $x] + 0.5 * ($index + 1)}] [um $y] $net]
  }
  foreach iterm $loads { $iterm connect $net }
}
proc shorten {name count} {
  for {set index 0} {$index < $count} {incr index} {
    set last [expr {[line_end $name] - 1}]
    if {$last < 1} return
    set cell [$::block findInst delaybuf_${name}_$last]
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    foreach iterm $loads { $iterm connect $input }
  }
}
set region_registers [dict create]
set free_registers [dict create]
foreach region [dict keys $line_ends] {
  set root [$block findInst clkbuf_region_$region]
  if {$root ne "NULL"} { dict set region_registers $region [below [[$root findITerm Y] getNet]] }
  set free_root [$block findInst clkbuf_free_$region]
  if {$free_root ne "NULL"} { dict set free_registers $region [below [[$free_root findITerm Y] getNet]] }
}
for {set round 0} {$round < $cts(line_rounds)} {incr round} {
  set changes {}
  foreach region [dict keys $region_registers] {
    set means {}
    foreach pin [dict get $gates $region] {
      set registers [below [[[$pin getInst] findITerm GCLK] getNet]]
      if {[llength $registers]} { lappend means [mean [lmap pin $registers {pin_arrival $pin}]] }
    }
    set means [lsort -real $means]
    set error [expr {[lindex $means [expr {int($cts(region_quantile) * ([llength $means] - 1))}]] - $target}]
    set count [expr {round(-$error / $cts(delay_step))}]
    if {$count != 0} { lappend changes region_$region $count }
    puts [format "region line %s: %+.1f ps from the target, %+d delay buffers" $region $error $count]
  }
  foreach region [dict keys $free_registers] {
    set registers [dict get $free_registers $region]
    set error [expr {[mean [lmap pin $registers {pin_arrival $pin}]] - $target}]
    set count [expr {round(-$error / $cts(delay_step))}]
    if {$count != 0} { lappend changes free_$region $count }
    puts [format "free line %s: %+.1f ps from the target, %+d delay buffers" $region $error $count]
  }
  if {![llength $changes]} break
  reroute {
    foreach {line count} $changes {
      if {$count > 0} { lengthen $line $count } else { shorten $line [expr {-$count}] }
    }
  }
}

# GATE BALANCE
# Each gate and each buffer that drives registers takes, one step a pass, the
# size whose registers come nearest the target: a smaller cell is slower. A
# step that would take the slew at its loads near the limit is not made.
# Every pass measures all cells before it changes any, since a change drops
# the parasitics of the nets it touches until they are estimated again.
set buffer_sizes [lmap name $cts(leaf_sizes) {find_master [kit_cell $name]}]
set gate_sizes [lmap name $cts(gate_sizes) {find_master [kit_cell $name]}]
set trim_masters [lmap name $cts(trim_cells) {find_master [kit_cell $name]}]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master in $gate_sizes} {
    lappend cells [list $inst $gate_sizes GCLK]
  } elseif {$master in $buffer_sizes && [regexp {^clk} [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [register_pin $iterm]} {
        lappend cells [list $inst $buffer_sizes Y]
        break
      }
    }
  }
}
set cell_registers [dict create]
foreach entry $cells {
  lassign $entry inst sizes output
  dict set cell_registers [$inst getName] [below [[$inst findITerm $output] getNet]]
}
proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins { set worst [expr {max($worst, [get_property [get_pins $pin] slew_max_rise])}] }
  return $worst
}
proc output_loads {inst output} {
  set loads {}
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  return $loads
}
# The slew limit at a cell's loads: $cts(sink_slew) at registers, and
# $cts(gate_slew) at the leaf buffers that a gate drives, which the limit on
# register clock pins does not reach. With the register limit on the gates
# too, gates 40 to 60 ps early could not be made smaller, nor trimmed.
proc slew_limit {output} {
  return [expr {$output eq "GCLK" ? $::cts(gate_slew) : $::cts(sink_slew)}]
}

# A smaller size that takes the slew at the cell's loads over its limit
# is undone once measured, and the cell keeps the size above
# it as its smallest: a step from BUFx3 to BUFx2 on 16 registers added over
# 20 ps of slew, more than the room that the check before a step keeps.
set size_floor [dict create]
proc size_passes {} {
  global cts cells cell_registers target size_floor
  for {set pass 0} {$pass < $cts(size_passes)} {incr pass} {
    set moved 0
    foreach level {gates leaves} tolerance [list $cts(gate_tolerance) $cts(leaf_tolerance)] {
      set changes {}
      foreach entry $cells {
        lassign $entry inst sizes output
        if {($level eq "gates") != ($output eq "GCLK")} continue
        set registers [dict get $cell_registers [$inst getName]]
        if {![llength $registers]} continue
        set error [expr {[mean [lmap pin $registers {pin_arrival $pin}]] - $target}]
        if {abs($error) <= $tolerance} continue
        set index [lsearch -exact $sizes [$inst getMaster]]
        set next [expr {$error < 0 ? $index - 1 : $index + 1}]
        if {$next < 0 || $next >= [llength $sizes]} continue
        if {$error < 0 && [dict exists $size_floor [$inst getName]] && $next < [dict get $size_floor [$inst getName]]} continue
        if {$error < 0 && [worst_slew [output_loads $inst $output]] > [slew_limit $output] - $cts(slew_step)} continue
        lappend changes [list $inst [lindex $sizes $next] $sizes $output [expr {$next < $index}]]
      }
      reroute {
        foreach change $changes {
          lassign $change inst master
          resize $inst $master
          incr moved
        }
      }
      set undo {}
      foreach change $changes {
        lassign $change inst master sizes output smaller
        if {!$smaller || [worst_slew [output_loads $inst $output]] <= [slew_limit $output]} continue
        set index [expr {[lsearch -exact $sizes $master] + 1}]
        dict set size_floor [$inst getName] $index
        lappend undo $inst [lindex $sizes $index]
      }
      if {[llength $undo]} {
        reroute {
          foreach {inst master} $undo { resize $inst $master }
        }
      }
    }
    if {!$moved} break
  }
}

# SLEW SWEEP
# A gate made smaller slows the edges at its leaves' inputs, so after the
# balance every clock cell whose loads are over their limit takes a
# larger size, at most $cts(size_passes) times.
proc slew_sweep {} {
  global cts cells
  set total 0
  for {set pass 0} {$pass < $cts(size_passes)} {incr pass} {
    set changes {}
    foreach entry $cells {
      lassign $entry inst sizes output
      if {[worst_slew [output_loads $inst $output]] <= [slew_limit $output]} continue
      set index [lsearch -exact $sizes [$inst getMaster]]
      if {$index < 0 || $index >= [llength $sizes] - 1} continue
      lappend changes $inst [lindex $sizes [expr {$index + 1}]]
    }
    if {![llength $changes]} break
    reroute {
      foreach {inst master} $changes { resize $inst $master }
    }
    incr total [expr {[llength $changes] / 2}]
  }
  set worst {GCLK 0.0 Y 0.0}
  foreach entry $cells {
    lassign $entry inst sizes output
    dict set worst $output [expr {max([dict get $worst $output], [worst_slew [output_loads $inst $output]])}]
  }
  puts [format "slew sweep: %d size steps, worst slew %.1f ps at the registers of a clock cell, %.1f ps at the loads of a gate" \
    $total [dict get $worst Y] [dict get $worst GCLK]]
}

# A gate still early at its smallest size, or at the smallest that its
# leaves' slew allows, gets one delay cell in front of its clock pin, a step
# longer each round from the list $cts(trim_cells). A gate
# still late at its largest size moves its clock pin one level up the
# region's tree, unless that would leave it more than $cts(retap_reach) ps
# early, which the sizes and trims could not make up.
proc trim_cell {pin} {
  set inst [$pin getInst]
  set name delaybuf_trim_[regsub -all {\W+} [$inst getName] _]
  return [$::block findInst $name]
}
proc set_trim {pin level} {
  set trim [trim_cell $pin]
  set name delaybuf_trim_[regsub -all {\W+} [[$pin getInst] getName] _]
  if {$level == 0} {
    if {$trim eq "NULL"} return
    set feed [[$trim findITerm A] getNet]
    set net [[$trim findITerm Y] getNet]
    $pin disconnect
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $net
    $pin connect $feed
  } elseif {$trim eq "NULL"} {
    lassign [$pin getAvgXY] found x y
    set feed [$pin getNet]
    $pin disconnect
    $pin connect [clock_buffer [lindex $::trim_masters [expr {$level - 1}]] $name [expr {[um $x] - 1.0}] [um $y] $feed]
  } else {
    resize $trim [lindex $::trim_masters [expr {$level - 1}]]
  }
}
proc trim_level {pin} {
  set trim [trim_cell $pin]
  if {$trim eq "NULL"} { return 0 }
  return [expr {[lsearch -exact $::trim_masters [$trim getMaster]] + 1}]
}
proc retap {pin} {
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set inst [$driver getInst]
  if {![regexp {^clkbuf_.*clkbuf_region_} [$inst getName]]} { return 0 }
  set parent [[$inst findITerm A] getNet]
  $pin disconnect
  $pin connect $parent
  return 1
}
set gate_pins [concat {*}[dict values $gates]]
set gate_max [lindex $gate_sizes end]
set gate_min [lindex $gate_sizes 0]
for {set round 0} {$round < $cts(balance_rounds)} {incr round} {
  size_passes
  set changes {}
  foreach pin $gate_pins {
    set gate [$pin getInst]
    set registers [below [[$gate findITerm GCLK] getNet]]
    if {![llength $registers]} continue
    set error [expr {[mean [lmap register $registers {pin_arrival $register}]] - $target}]
    set level [trim_level $pin]
    set index [lsearch -exact $gate_sizes [$gate getMaster]]
    set floor [expr {[dict exists $size_floor [$gate getName]] ? [dict get $size_floor [$gate getName]] : 0}]
    set smallest [expr {$index <= $floor || [worst_slew [output_loads $gate GCLK]] > $cts(gate_slew) - $cts(slew_step)}]
    if {$error < -$cts(trim_tolerance) && $smallest && $level < [llength $trim_masters]} {
      lappend changes $pin trim [expr {$level + 1}]
    } elseif {$error > $cts(trim_tolerance) && $level > 0} {
      lappend changes $pin trim [expr {$level - 1}]
    } elseif {$error > $cts(late_tolerance) && [$gate getMaster] eq $gate_max} {
      set driver [[[$pin getNet] getFirstOutput] getInst]
      set gain [expr {[pin_arrival [$driver getName]/Y] - [pin_arrival [$driver getName]/A]}]
      if {$gain < $error + $cts(retap_reach) && [regexp {^clkbuf_.*clkbuf_region_} [$driver getName]]} {
        lappend changes $pin retap 0
      }
    }
  }
  set arrivals [lmap pin [concat {*}[dict values $cell_registers]] {pin_arrival $pin}]
  puts [format "gate balance: round %d, registers %.1f to %.1f ps, target %.1f ps, %d gates changed" $round \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target [expr {[llength $changes] / 3}]]
  if {![llength $changes]} break
  reroute {
    foreach {pin action level} $changes {
      if {$action eq "trim"} {
        set_trim $pin $level
      } else {
        retap [expr {[trim_cell $pin] ne "NULL" ? [[trim_cell $pin] findITerm A] : $pin}]
      }
    }
  }
}
size_passes
slew_sweep
set arrivals [lmap pin [concat {*}[dict values $cell_registers]] {pin_arrival $pin}]
puts [format "gate balance: registers %.1f to %.1f ps, target %.1f ps" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
# BALANCE REPORT
set handle [open $reports/4_cts_clock_balance.txt w]
puts $handle [format "%-56s %-10s %8s %9s %9s %9s" cell size registers "mean ps" "min ps" "max ps"]
foreach entry $cells {
  lassign $entry inst sizes output
  set registers [dict get $cell_registers [$inst getName]]
  if {![llength $registers]} continue
  set arrivals [lmap pin $registers {pin_arrival $pin}]
  puts $handle [format "%-56s %-10s %8d %+9.1f %+9.1f %+9.1f" [$inst getName] [regsub {_ASAP7.*} [[$inst getMaster] getName] {}] \
    [llength $registers] [expr {[mean $arrivals] - $target}] [expr {[tcl::mathfunc::min {*}$arrivals] - $target}] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - $target}]]
}
puts $handle [format "target %.1f ps at SS: slice pins %.1f ps plus the slice tree %.1f ps" $target \
  [mean [lmap pin $slice_pin_names {pin_arrival $pin}]] $cts(slice_latency)]
close $handle

# PHY LEAF
# The PHY clock pin gets a line of its own from the end of the west region's
# line, with delay buffers until it meets the mean of the PHY interface
# registers, which capture its data and launch its controls.
set phy_registers {}
foreach pin [concat {*}[dict values $gates]] {
  if {[string match u_phy_if.* [[$pin getInst] getName]]} {
    lappend phy_registers {*}[below [[[$pin getInst] findITerm GCLK] getNet]]
  }
}
lassign [$phy_pin getAvgXY] found phy_x phy_y
reroute {
  set phy_end [delay_line phy [expr {[lindex $column_x 0] + 1.0}] [expr {$spine_y - 2.0}] [dict get $line_ends 0m] 1]
  set phy_net [clock_buffer $trunk_master clkbuf_phy [expr {[um $phy_x] + 2.0}] [um $phy_y] $phy_end]
  $phy_pin connect $phy_net
}
for {set stage 0} {$stage < $cts(delay_limit)} {incr stage} {
  set error [expr {[pin_arrival u_phy/clk] - [mean [lmap pin $phy_registers {pin_arrival $pin}]]}]
  puts [format "phy leaf: %d delay buffers, %+.1f ps from the PHY interface registers" [line_end phy] $error]
  if {abs($error) <= $cts(phy_tolerance)} break
  set count [expr {round(-$error / $cts(delay_step))}]
  if {$count == 0} break
  reroute {
    if {$count > 0} { lengthen phy $count } else { shorten phy [expr {-$count}] }
  }
}

# The kit's layer values again for the rest of the stage
source $rc_script
set_wire_rc -clock -layer M5
detailed_placement
