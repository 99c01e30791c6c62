# ROUTED-DATABASE FIXES

# TIMING ECO
# Global routes read some scan paths over 20 ps more hold than extraction
# does, and a slice output into a clock gate enable 10 ps less setup. The
# last misses are repaired here on extracted parasitics: clock slew by
# splitting leaf buffers, setup by swapping cells for faster flavours of the same
# footprint, hold by delay buffers. Then the layout is routed again (see
# DETAILED ROUTE). Extraction runs in a session of its own, because it drops
# the router's patches from the database it reads, and the router then saw
# the whole layout as faulty.
exec env LEVEL=$level BUILD_DIR=$out STAGE_DB=$out/5_route.odb SPEF=$out/eco.spef \
  openroad -no_splash -threads $threads -exit flow/$level/extract.tcl \
  > $out/logs/6_eco_extract.log 2>@ stderr
# Nets that the ECO adds or changes are not in the SPEF: they get placement
# estimates, and every other net the extracted parasitics read over them.
# Without the estimates, the new clock net of a register read no wire at
# all, and that register missed hold by 4.6 ps once routed.
estimate_parasitics -placement
foreach corner $cts(corners) {
  read_spef -corner $corner $out/eco.spef
}
proc eco_slack {} {
  with_test_enable_free {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
  }
  return [list $setup $hold]
}
lassign [eco_slack] setup_slack hold_slack
puts [format "eco: worst setup slack %.1f ps, hold slack %.1f ps on extracted parasitics" $setup_slack $hold_slack]

# The clock slew limit holds at the typical corner, which this session does
# not load: a session of its own lists the register clock pins over it.
exec env LEVEL=$level BUILD_DIR=$out STAGE_DB=$out/5_route.odb SPEF=$out/eco.spef \
  SLEW_LIMIT=$finish(eco_clock_slew) PIN_LIST=$out/eco_clock_pins.txt \
  openroad -no_splash -threads $threads -exit flow/$level/eco_clock.tcl \
  > $out/logs/6_eco_clock.log 2>@ stderr
set handle [open $out/eco_clock_pins.txt]
set slow_clock_pins [split [string trim [read $handle]] \n]
close $handle
puts "eco: [llength $slow_clock_pins] register clock pins over $finish(eco_clock_slew) ps of slew at the typical corner"

# A cell's faster flavour has the same footprint and pins, so a swap needs no
# placement or routing change.
proc eco_faster {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base tag]} { return "" }
  set faster $base[dict get {R L L SL} $tag]
  if {[llength [get_lib_cells -quiet */$faster]] == 0} { return "" }
  return $faster
}

# The stage with the largest delay that has a faster flavour, on the first
# path under the margin that has one. Path ends live only until the timing
# changes, so everything is read from them here.
proc eco_setup_candidate {margin} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -slack_max $margin] {
    lappend paths [list [$path_end slack] [get_full_name [get_property $path_end startpoint]] [lreverse [[$path_end path] pins]]]
  }
  foreach path $paths {
    lassign $path slack start pins
    set best ""
    set best_delay -1
    set previous_arrival ""
    set started 0
    foreach pin $pins {
      # the data path begins at the start point; the clock path is left alone
      if {!$started} {
        set started [expr {[get_full_name $pin] eq $start}]
        if {!$started} continue
      }
      set arrival [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      if {$fall > $arrival} { set arrival $fall }
      if {[get_property $pin direction] eq "output" && $previous_arrival ne ""} {
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        set faster [eco_faster $master]
        set sequential [expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DLL|ICG)} $master]}]
        if {$faster ne "" && !$sequential && $arrival - $previous_arrival > $best_delay} {
          set best [list [get_full_name $cell] $faster $master $slack]
          set best_delay [expr {$arrival - $previous_arrival}]
        }
      }
      set previous_arrival $arrival
    }
    if {$best ne ""} { return $best }
  }
  return ""
}

proc eco_swap_for_setup {margin limit} {
  set swaps 0
  while {$swaps < $limit} {
    with_test_enable_free {
      set candidate [eco_setup_candidate $margin]
    }
    if {$candidate eq ""} break
    lassign $candidate name faster master slack
    replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
    puts "eco: $name $master -> $faster on a path of [sta::format_time $slack 1] ps setup slack"
    incr swaps
  }
  return $swaps
}

proc eco_hold_endpoints {margin} {
  set pins {}
  with_test_enable_free {
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      lappend pins [get_full_name [$path_end pin]]
    }
  }
  return [lsort -unique $pins]
}

if {$finish(eco_repair) && ($setup_slack < $finish(eco_setup_margin) || $hold_slack < $finish(eco_hold_margin) || [llength $slow_clock_pins])} {
  set block [ord::get_db_block]
  set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
  set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental

  # CLOCK SLEW
  # A register over the limit hangs on a leaf buffer whose wire and load
  # extraction reads heavier than the tree stage's estimates. Such a leaf is
  # split: its registers are cut into groups of at most
  # $finish(eco_leaf_fanout) along the longer side of their box, and each
  # group gets a leaf buffer of its own on the same gate net, so the
  # registers keep their level of the balanced tree. The parts stand where
  # the leaf stood: parts placed at their groups' centres lengthened the
  # gate's wire, and on the routed top the gates' slews rose to 194 ps at SS
  # and their registers came up to 90 ps later. The leaf keeps no wire of its
  # own, since the extracted parasitics of the old net would be read over
  # the new ones.
  #
  # Any other driver takes a larger size of its own cell. This session reads
  # the slow corner, so each pin's slow slew is held to the limit scaled by
  # that pin's ratio of slow to typical slew. A register still over the
  # limit then gets a buffer halfway along its wire; each such buffer puts
  # its register one stage late, so their count is printed.
  set drivers [dict create]
  set typical_slew [dict create]
  foreach entry $slow_clock_pins {
    lassign $entry name slew
    set pin [get_pins $name]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    if {$driver eq ""} { error "no driver on the clock net of $name" }
    set target [expr {[get_property $pin slew_max] * $finish(eco_clock_slew) / $slew}]
    dict lappend drivers [get_full_name [get_cells -of_objects $driver]] [list $name $target]
    dict set typical_slew $name $slew
  }

  proc eco_leaf_size {count} {
    set size [lindex $::cts(leaf_sizes) end]
    foreach {limit name} $::cts(leaf_fanout) {
      if {$count <= $limit} { set size $name; break }
    }
    set index [expr {[lsearch -exact $::cts(leaf_sizes) $size] + $::finish(eco_leaf_step)}]
    return [lindex $::cts(leaf_sizes) [expr {min($index, [llength $::cts(leaf_sizes)] - 1)}]]
  }
  proc eco_split_leaf {leaf} {
    set block [ord::get_db_block]
    set name [$leaf getName]
    set master [[$leaf getMaster] getName]
    if {![regexp {^BUF[^_]+(_.+)$} $master -> suffix]} { error "eco: leaf $name is a $master, not a buffer" }
    set input [[$leaf findITerm A] getNet]
    set output [[$leaf findITerm Y] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm [um $x] [um $y]]
      }
    }
    set count [llength $sinks]
    set groups [expr {max(2, int(ceil(double($count) / $::finish(eco_leaf_fanout))))}]
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sinks [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
    lassign [$leaf getLocation] leaf_x leaf_y
    set input_held [$input isDoNotTouch]
    $input setDoNotTouch 0
    $output setDoNotTouch 0
    $leaf setDoNotTouch 0
    foreach sink $sinks { [lindex $sink 0] disconnect }
    [$leaf findITerm A] disconnect
    [$leaf findITerm Y] disconnect
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $output
    set sizes {}
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $sinks [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
      set size [eco_leaf_size [llength $members]]
      set buffer [odb::dbInst_create $block [find_master $size$suffix] ${name}_s$group]
      $buffer setLocation $leaf_x $leaf_y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $input
      set net [odb::dbNet_create $block ${name}_s${group}_net]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      foreach member $members { [lindex $member 0] connect $net }
      $buffer setDoNotTouch 1
      $net setDoNotTouch 1
      lappend sizes "[llength $members] on $size"
    }
    $input setDoNotTouch $input_held
    puts "eco: leaf $name ($master, $count registers, [format "%.0f x %.0f" $width $height] um) split into [join $sizes {, }]"
    return $groups
  }

  set split 0
  set added_leaves 0
  set others [dict create]
  dict for {cell pins} $drivers {
    set db_inst [sta::sta_to_db_inst [get_cells $cell]]
    if {[string match BUF* [[$db_inst getMaster] getName]]} {
      incr added_leaves [eco_split_leaf $db_inst]
      incr split
    } else {
      dict set others $cell $pins
    }
  }
  puts "eco: $split leaf buffers split into $added_leaves for the slew"

  set sizes [lmap name $cts(leaf_sizes) {kit_cell $name}]
  set resized 0
  set remaining {}
  estimate_parasitics -placement
  foreach corner $cts(corners) {
    read_spef -corner $corner $out/eco.spef
  }
  dict for {cell pins} $others {
    set inst [get_cells $cell]
    set db_inst [sta::sta_to_db_inst $inst]
    set index [lsearch -exact $sizes [get_property $inst ref_name]]
    while {1} {
      set over {}
      foreach entry $pins {
        lassign $entry name target
        if {[get_property [get_pins $name] slew_max] > $target} { lappend over $name }
      }
      if {![llength $over]} break
      if {$index < 0 || $index >= [llength $sizes] - 1} {
        foreach name $over { lappend remaining [list $name [dict get $typical_slew $name]] }
        break
      }
      incr index
      $db_inst setDoNotTouch 0
      replace_cell $inst [lindex [get_lib_cells */[lindex $sizes $index]] 0]
      $db_inst setDoNotTouch 1
      incr resized
    }
  }
  puts "eco: $resized clock driver sizes raised for the slew; [llength $remaining] register clock pins still over, each to get a buffer of its own"
  estimate_parasitics -placement
  foreach corner $cts(corners) {
    read_spef -corner $corner $out/eco.spef
  }

  set buffer_master [kit_cell $cts(leaf_buffer) RVT]
  set count 0
  foreach entry $remaining {
    lassign $entry name slew
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x1 y1
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok x2 y2
    set x [um [expr {($x1 + $x2) / 2}]]
    set y [um [expr {($y1 + $y2) / 2}]]
    $db_net setDoNotTouch 0
    insert_buffer -buffer_cell $buffer_master -load_pins $pin -location [list $x $y] \
      -buffer_name eco_clkbuf_$count -net_name eco_clknet_$count
    $db_net setDoNotTouch 1
    set new_net [[sta::sta_to_db_pin $pin] getNet]
    $new_net setDoNotTouch 1
    puts "eco: $buffer_master at ($x, $y) on the clock of $name ($slew ps at the typical corner), net [$new_net getName]"
    incr count
  }

  # SETUP
  set swaps [eco_swap_for_setup $finish(eco_setup_margin) 40]
  lassign [eco_slack] setup_slack hold_slack
  puts [format "eco: %d cells swapped for faster flavours; setup slack %.1f ps, hold slack %.1f ps" $swaps $setup_slack $hold_slack]

  # HOLD
  # After replace_cell alone, hold repair stops on an inconsistent parasitics
  # state (EST-0104); the estimates and the extracted parasitics are read
  # again first, as at the start.
  estimate_parasitics -placement
  foreach corner $cts(corners) {
    read_spef -corner $corner $out/eco.spef
  }
  with_test_enable_free {
    repair_timing -hold -hold_margin $finish(eco_hold_margin) -setup_margin $finish(eco_setup_margin)
  }
  # Hold repair can leave a few endpoints: each gets delay cells ahead of it.
  set hold_cell [lindex [get_lib_cells */[kit_cell $finish(eco_hold_cell) RVT]] 0]
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set ends [eco_hold_endpoints $finish(eco_hold_margin)]
    if {[llength $ends] == 0} break
    foreach name $ends {
      set pin [get_pins $name]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [list [um $x] [um $y]] \
        -buffer_name eco_hold_$added -net_name eco_holdnet_$added
      incr added
    }
  }
  lassign [eco_slack] setup_slack hold_slack
  puts [format "eco: %d delay cells added by hand; setup slack %.1f ps, hold slack %.1f ps before routing" $added $setup_slack $hold_slack]

  # PLACEMENT
  # Cells that kept their place and master are locked, so only new and
  # resized cells move; the pins of the others keep their access.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose

  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net 1 }
    }
  }
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  # A detailed route over a routed database worked over the whole die and
  # found some 600 markers even where nothing had changed, and it did not
  # converge. With every signal and clock wire removed, the router starts
  # from the global routes, as at the routing stage.
  if {$finish(eco_route) eq "full"} {
    # The trunk's double width left rect-only markers on M4 to M6 where its
    # wires met the vias at the taps, and the routing stage did not clear
    # them in 20 iterations, so the trunk is routed again with double
    # spacing only.
    create_ndr -name clock_trunk_spacing -spacing *2
    foreach net [$block getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        assign_ndr -ndr clock_trunk_spacing -net [$net getName]
      }
    }
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set touched $net 1
        odb::dbWire_destroy [$net getWire]
      }
    }
  } elseif {$finish(eco_route) ne "incremental"} {
    error "finish(eco_route) is full or incremental, not $finish(eco_route)"
  }
  puts "eco: $changed cells new, moved or changed; [dict size $touched] nets routed again"

  # DETAILED ROUTE
  # In the incremental mode the router can stop on a pin that has no access
  # point (DRT-1231), on a net that the ECO did not touch. That net's wires
  # go too, and the route runs again.
  for {set attempt 1} {1} {incr attempt} {
    set log $reports/6_eco_route_$attempt.log
    if {![catch {tee -file $log [list detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter $finish(eco_route_iterations) -verbose 1]} message]} break
    if {$attempt >= $finish(eco_route_attempts)} { error "eco: detailed route failed $attempt times: $message" }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set nets {}
    foreach {- inst_name term} [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text] {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
      if {$inst eq "NULL"} { set inst [$block findInst $inst_name] }
      if {$inst eq "NULL"} { error "eco: no instance $inst_name named by the router" }
      set net [[$inst findITerm $term] getNet]
      if {$net ne "NULL"} { lappend nets $net }
    }
    if {[llength $nets] == 0} { error "eco: detailed route failed: $message" }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      puts "eco: wires of [$net getName] removed after $message"
    }
  }
}
