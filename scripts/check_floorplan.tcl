source flow/kit.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set results {}

# TARGETS
# The specification's floorplan and scan targets, with the tolerance that each
# check allows.
set targets {
  cmm_slice {
    utilisation 0.54 utilisation_tolerance 0.015 aspect 1.2 aspect_tolerance 0.01
    pin_edge south pin_layers {M5 M3} top_layer M6
    chains 3 chain_limit 1200 chain_balance 0.10
  }
}
if {![dict exists $targets $level]} { error "no floorplan targets for $level" }
set target [dict get $targets $level]

proc um {value} { return [expr {double($value) / $::dbu}] }
proc fail {text} { lappend ::failures $text }
proc result {name value} { lappend ::results [format "%-24s %s" $name $value] }

# FLOW SETTINGS
if {abs($floorplan(utilisation) - [dict get $target utilisation]) > 1e-6} {
  fail "flow sizes the core for $floorplan(utilisation), not [dict get $target utilisation]"
}
if {abs($floorplan(aspect) - [dict get $target aspect]) > 1e-6} {
  fail "flow aspect is $floorplan(aspect), not [dict get $target aspect]"
}
if {$place(scan_chains) != [dict get $target chains]} {
  fail "flow stitches $place(scan_chains) chains, not [dict get $target chains]"
}
foreach name {signal_layers clock_layers} {
  if {[lindex [split $route($name) -] end] ne [dict get $target top_layer]} {
    fail "flow routes $name to $route($name), not up to [dict get $target top_layer]"
  }
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
result outline [format "%.3f x %.3f um, 1:%.3f" [um [$die dx]] [um [$die dy]] $aspect]
if {abs($aspect - [dict get $target aspect]) > [dict get $target aspect_tolerance] * [dict get $target aspect]} {
  fail [format "outline aspect 1:%.3f" $aspect]
}

# UTILISATION
# Cells, taps and macros over the core. Before the tree is built the room that
# the floorplan kept for hold and tree buffers is added to the placed area.
set placed 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set later [odb::dbDoubleProperty_find $block later_area]
if {$later eq "NULL"} { error "the database carries no floorplan record" }
set later [expr {[string match *cts* $::env(STAGE)] || [string match *route* $::env(STAGE)] || [string match *final* $::env(STAGE)] ? 0.0 : [$later getValue]}]
set utilisation [expr {($placed + $later) / $core_area}]
result utilisation [format "%.2f%% (%.2f%% placed, %.1f um2 kept for later cells)" [expr {100 * $utilisation}] [expr {100 * $placed / $core_area}] $later]
if {abs($utilisation - [dict get $target utilisation]) > [dict get $target utilisation_tolerance]} {
  fail [format "utilisation %.2f%% against %.0f%%" [expr {100 * $utilisation}] [expr {100 * [dict get $target utilisation]}]]
}

# KEEP-OUTS
# No row may come within the halo of a macro, and no cell may sit on one once
# the cells are legalised.
set legalised [expr {$::env(STAGE) ne "3_1_global"}]
set halo [expr {round($floorplan(macro_halo) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
      fail "row [$row getName] enters the halo of [$inst getName]"
      break
    }
  }
  foreach other [expr {$legalised ? [$block getInsts] : {}}] {
    if {[[$other getMaster] isBlock]} continue
    set o [$other getBBox]
    set cx [expr {([$o xMin] + [$o xMax]) / 2}]
    set cy [expr {([$o yMin] + [$o yMax]) / 2}]
    if {$cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax]} {
      fail "cell [$other getName] sits on [$inst getName]"
    }
  }
}
result macros "[llength $macros], halo $floorplan(macro_halo) um[expr {$legalised ? "" : ", cells not legalised yet"}]"

# PIN SIDES AND LAYERS
set edge_y [$die yMin]
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "port [$bterm getName] has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni [dict get $target pin_layers]} {
        fail "port [$bterm getName] is on $layer"
      }
      if {[$box yMin] != $edge_y} {
        fail [format "port %s is %.3f um off the %s edge" [$bterm getName] [um [expr {[$box yMin] - $edge_y}]] [dict get $target pin_edge]]
      }
    }
  }
  incr pins
}
result pins "$pins ports, target the [dict get $target pin_edge] edge"

# MACRO ORIENTATION
# The signal pins of every macro must face a channel: the space in front of
# them, up to the next macro or the core edge, is at least the narrowest
# channel that the floorplan plans.
set channel_minimum [expr {min($floorplan(path_channel), $floorplan(map_channel))}]
foreach inst $macros {
  set box [$inst getBBox]
  set pin_box [odb::Rect]
  set first 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set b [$iterm getBBox]
    if {$first} { set pin_box $b; set first 0 } else { $pin_box merge $b }
  }
  set west [expr {[$pin_box xMin] - [$box xMin]}]
  set east [expr {[$box xMax] - [$pin_box xMax]}]
  set side [expr {$west < $east ? "west" : "east"}]
  if {$side eq "west"} {
    set free [expr {[$box xMin] - [$core xMin]}]
  } else {
    set free [expr {[$core xMax] - [$box xMax]}]
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$o yMin] >= [$box yMax] || [$o yMax] <= [$box yMin]} continue
    if {$side eq "west" && [$o xMax] <= [$box xMin]} { set free [expr {min($free, [$box xMin] - [$o xMax])}] }
    if {$side eq "east" && [$o xMin] >= [$box xMax]} { set free [expr {min($free, [$o xMin] - [$box xMax])}] }
  }
  if {[um $free] < $channel_minimum} {
    fail [format "%s (%s) has its pins %s, facing %.2f um" [$inst getName] [$inst getOrient] $side [um $free]]
  }
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI pins, buffers and
# the lockup latch to its scan_out port.
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[string match BUF* $master]} {
      foreach load [chain_loads [[$inst findITerm Y] getNet]] { lappend found $load }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
  }
  return $found
}

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { lappend flops $inst }
  if {[string match DFF* $master]} { fail "[$inst getName] is a $master without scan" }
}
set seen [dict create]
set lengths {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL"} { fail "no port scan_in\[$chain\]"; continue }
  set net [$port getNet]
  set length 0
  set end ""
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain forks or breaks after $length flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} { set end [$object getName]; break }
    if {$kind eq "latch"} { set net [[$object findITerm Q] getNet]; continue }
    if {[dict exists $seen [$object getName]]} { fail "chain $chain loops at [$object getName]"; break }
    dict set seen [$object getName] $chain
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} { fail "chain $chain ends at '$end'" }
  lappend lengths $length
}
result chains "[llength $lengths] of $lengths flops, [llength $flops] scan flops"
if {[dict size $seen] != [llength $flops]} {
  fail "[expr {[llength $flops] - [dict size $seen]}] scan flops are on no chain"
}
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest > [dict get $target chain_limit]} { fail "a chain holds $longest flops" }
  if {$longest > 0 && ($longest - $shortest) > [dict get $target chain_balance] * $longest} {
    fail "chains differ by [expr {$longest - $shortest}] flops"
  }
}

# RECEIVE PHY ABSTRACT
# The PHY blocks M1 to M7 over itself, so on each of those layers its
# obstructions and pin shapes together must cover the whole cell. Each band
# between two rectangle edges is checked for a gap along x.
set phy_lef [expr {[info exists ::env(PHY_LEF)] ? $::env(PHY_LEF) : "views/cmm_rx_phy.lef"}]
set phy_master [[ord::get_db] findMaster cmm_rx_phy]
if {$phy_master eq "NULL"} {
  read_lef $phy_lef
  set phy_master [[ord::get_db] findMaster cmm_rx_phy]
}
if {$phy_master eq "NULL"} { error "$phy_lef holds no cmm_rx_phy" }
set phy_width [$phy_master getWidth]
set phy_height [$phy_master getHeight]
set phy_gaps 0
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set rects {}
  foreach box [$phy_master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach mterm [$phy_master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
          lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set edges [list 0 $phy_height]
  foreach rect $rects { lappend edges [lindex $rect 1] [lindex $rect 3] }
  set edges [lsort -integer -unique $edges]
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$y0 <= $low && $y1 >= $high} { lappend spans [list $x0 $x1] }
    }
    set reach 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $reach} break
      set reach [expr {max($reach, $x1)}]
    }
    if {$reach < $phy_width} {
      incr phy_gaps
      if {$phy_gaps <= 10} {
        fail [format "receive PHY leaves %s open at x %.3f, y %.3f to %.3f um" $layer_name \
          [um $reach] [um $low] [um $high]]
      }
    }
  }
}
if {$phy_gaps > 10} { fail "receive PHY leaves [expr {$phy_gaps - 10}] more bands open" }
if {$phy_gaps == 0} {
  result "receive PHY" "M1 to M7 blocked over [format %.1f [um $phy_width]] x [format %.1f [um $phy_height]] um but its pins"
} else {
  result "receive PHY" "$phy_gaps open bands on M1 to M7"
}

# ROUTING LAYERS
set top_level [[[ord::get_db_tech] findLayer [dict get $target top_layer]] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "supply net [$net getName] has a wire on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  set above ""
  while {$above eq "" && [$paths getNextPath $path]} {
    set layers [list [$path cget -layer]]
    while {[$paths getNextShape $shape]} { lappend layers [$shape cget -layer] }
    foreach layer $layers {
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { set above [$layer getName] }
    }
  }
  if {$above ne ""} { fail "net [$net getName] is routed on $above" }
}
result "top layer" "[dict get $target top_layer] for signals, clocks and supplies"

puts "floorplan check of $level at $::env(STAGE)"
foreach line $results { puts "  $line" }
if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAILED"
  foreach failure [lrange $failures 0 49] { puts "  $failure" }
  if {[llength $failures] > 50} { puts "  and [expr {[llength $failures] - 50}] more" }
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
