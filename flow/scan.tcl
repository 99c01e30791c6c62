# SCAN TWINS
# SDFH has QN only, like the DFFHQN that synthesis maps every register to, so
# the swap keeps the function and the chains invert at every stage.
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# SWAP
proc scan_swap {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDF|ICG)} $name] && ![regexp {^(DFFHQN|SDFH|ICG)} $name]} {
      error "[$inst getName] is a $name, which has no scan twin here"
    }
    set twin [scan_twin $name]
    if {$twin eq ""} continue
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [find_master $twin] $inst_name]
    $inst setLocation {*}$location
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  return $swapped
}

# STITCH
# Flops are split into equal bands from south to north, one chain a band, and
# each band is walked in columns from west to east, up one column and down the
# next. A low-transparent latch ends every chain, so the next chain in the top
# level sees the last bit half a cycle late and holds it over the skew.
proc scan_stitch {chains column lockup {first_chain 0}} {
  set block [ord::get_db_block]
  set located {}
  foreach inst [scan_flops] {
    set box [$inst getBBox]
    lappend located [list $inst [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set located [lsort -real -index 2 $located]
  set count [llength $located]
  set lengths {}

  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $located [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set walk {}
    foreach item $band {
      lassign $item inst x y
      set strip [expr {int($x / $column)}]
      lappend walk [list $inst $strip [expr {$strip % 2 ? -$y : $y}]]
    }
    set walk [lsort -integer -index 1 [lsort -real -index 2 $walk]]

    set port [expr {$first_chain + $chain}]
    set previous [port_side_net scan_in\[$port\]]
    foreach item $walk {
      set inst [lindex $item 0]
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }

    set last [lindex $walk end 0]
    set latch [odb::dbInst_create $block [find_master $lockup] scan_lockup_$port]
    $latch setLocation {*}[$last getLocation]
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$latch findITerm D] connect $previous
    connect_output [output_net $latch Q] scan_out\[$port\]
    lappend lengths [llength $walk]
  }
  return $lengths
}

# The net that a port drives, past its input buffer. An input that drove
# nothing got no buffer from buffer_ports, so it gets one here.
proc port_side_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set name [string trim [regsub -all {\W+} $port _] _]
  set buffer [odb::dbInst_create $block [find_master $::port_buffer] input_$name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + [dbu 1.0]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set inner [odb::dbNet_create $block input_${name}_net]
  [$buffer findITerm Y] connect $inner
  return $inner
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Hands the input of an output port's buffer to a new driver and removes the
# tie cell that held the port before. A port that was tied got no buffer from
# buffer_ports, so it gets one here.
proc connect_output {net port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set target [[$iterm getInst] findITerm A]
    }
  }
  if {$target eq ""} {
    set old [$bterm getNet]
    $bterm disconnect
    set name [string trim [regsub -all {\W+} $port _] _]
    set buffer [odb::dbInst_create $block [find_master $::port_buffer] output_$name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + [dbu 1.0]}]
    $buffer setPlacementStatus PLACED
    set outer [odb::dbNet_create $block output_${name}_net]
    $bterm connect $outer
    [$buffer findITerm Y] connect $outer
    [$buffer findITerm A] connect $old
    set target [$buffer findITerm A]
  }
  set old [$target getNet]
  $target disconnect
  $target connect $net
  set left {}
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal] || [llength [$old getBTerms]]} { lappend left $iterm }
  }
  if {![llength $left]} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $old
  } elseif {[$old getName] eq $port} {
    # The tie net still holds other constant outputs. It must not keep the
    # port's name, or the written netlist ties those outputs to the chain end.
    $old rename ${port}_tie
  }
}

# ONE TIE CELL A CONSTANT OUTPUT
# Synthesis holds every constant bit of the level with one tie cell, and the
# stitching above leaves the constant outputs on that net. Two output ports on
# one net would join the two top-level nets they drive inside this level, so
# each constant output gets a tie cell of its own, placed by its pin, and the
# first tie cell keeps the internal loads alone. An output that shares a net
# with another output and is not constant stops the flow, since it has no
# tie to copy.
proc split_tied_outputs {} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    set ports [lmap bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} continue
      set bterm
    }]
    if {![llength $ports]} continue
    set tie ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tie $iterm
      }
    }
    if {$tie eq ""} {
      if {[llength $ports] > 1} {
        error "outputs [lmap port $ports {$port getName}] share net [$net getName] and are not constant"
      }
      continue
    }
    if {[llength $ports] == 1 && [llength [$net getITerms]] == 1} continue
    set master [[$tie getInst] getMaster]
    set tie_pin [[$tie getMTerm] getName]
    foreach bterm $ports {
      set name [string trim [regsub -all {\W+} [$bterm getName] _] _]
      set cell [odb::dbInst_create $block $master tie_$name]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      $bterm disconnect
      set own [odb::dbNet_create $block tie_${name}_net]
      $bterm connect $own
      [$cell findITerm $tie_pin] connect $own
      incr split
    }
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $net
    }
  }
  return $split
}
