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

# FREE-RUNNING BRANCH
# The builder delays the registers ahead of every clock gate to match its
# estimate of the gated branches. Extraction puts them 50 ps after the mean
# register clock, over the port-register limit, so the delay buffers nearest
# the clock port come out, $cts(free_branch_trim) of them.
proc clock_path {iterm} {
  set path {}
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { return $path }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return {} }
    lappend path $inst
    set iterm [$inst findITerm A]
  }
}
set delays {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  foreach buffer [clock_path [$inst findITerm CLK]] {
    if {[string match delaybuf* [$buffer getName]] && $buffer ni $delays} { lappend delays $buffer }
  }
}
set trimmed 0
foreach buffer [lreverse $delays] {
  if {$trimmed >= $cts(free_branch_trim)} break
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr trimmed
}
puts "free-running branch: $trimmed of [llength $delays] delay buffers removed"
estimate_parasitics -placement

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

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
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

# The root hangs on the gated root net. Buffers go in front of it, one at a
# time, while the branch is still further ahead than it needs to be. The lead
# is measured on global routes, because placement estimates put the long
# branch wires some 120 ps slower than they route.
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend registers [$inst getName]/CLK }
}
set sram_pins [lmap pin $srams {format %s/clk [[$pin getInst] getName]}]
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)
global_route
for {set stage 0} {1} {incr stage} {
  estimate_parasitics -global_routing
  set lead [expr {[mean_arrival $registers] - [mean_arrival $sram_pins]}]
  puts [format "sram branch: %d delay buffers, %.1f ps ahead of the registers" $stage $lead]
  if {$lead <= $cts(sram_lead) || $stage >= 24} break
  global_route -start_incremental
  set link [odb::dbNet_create $block sram_clknet_delay_$stage]
  $link setSigType CLOCK
  [$root findITerm A] disconnect
  [$root findITerm A] connect $link
  set delay [odb::dbInst_create $block $buffer_master sram_clkbuf_delay_$stage]
  $delay setLocation [dbu $foot_x] [dbu [expr {$foot_y - 0.27 * ($stage + 1)}]]
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $source
  [$delay findITerm Y] connect $link
  global_route -end_incremental
}
