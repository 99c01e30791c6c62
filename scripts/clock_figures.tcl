set result [open $::env(RESULT) w]
set failures {}

proc figure {name value source} {
  puts $::result [join [list $name $value $source] \t]
  puts [format "%-44s %s" $name $value]
}

# Buffers, inverters and delay cells of the kit, by master name
set buffer_pattern {^(BUF|INV|CKINV|HB)}

if {[llength [info commands ord::get_db_block]]} {
  # LAYOUT
  # The clock network is every net reached from the clk port through buffers,
  # inverters and the clock input of gates. Every other load must be a clock
  # pin, of a register, an SRAM, the PHY or, at the top, a slice.
  source scripts/level_inputs.tcl
  set level $::env(LEVEL)
  set odb [expr {$level eq "cmm_slice" ? $slice_odb : $top_odb}]
  read_db $odb
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "$odb has no clk port with a net"
  }

  set queue [list [$port getNet]]
  set nets [dict create]
  set cells [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets $net]} continue
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match ICG* $master] ? $pin ne "CLK" : ![regexp $buffer_pattern $master]} {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
          lappend failures "clock net [$net getName] reaches $master pin [$inst getName]/$pin, which is neither a tree cell nor a clock pin"
        }
        continue
      }
      dict set cells $inst $master
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }

  # CELLS
  # Dummy loads (clkload_*) are buffers and inverters left without a load on
  # purpose, and count as tree buffers. Any other cell that drives nothing is
  # counted as well and shown apart, since it still loads the tree.
  proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 0 }
    }
    return 1
  }

  set buffers 0
  set dummy_loads 0
  set idle_buffers 0
  dict for {inst master} $cells {
    if {[string match delaybuf_* [$inst getName]] || [string match HB* $master] || [string match ICG* $master]} continue
    incr buffers
    if {[string match clkload* [$inst getName]]} {
      incr dummy_loads
    } elseif {[drives_nothing $inst]} {
      incr idle_buffers
    }
  }
  set delays 0
  set idle_delays 0
  set holds 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match delaybuf_* $name] || ([dict exists $cells $inst] && [string match HB* [dict get $cells $inst]])} {
      incr delays
      if {[drives_nothing $inst]} { incr idle_delays }
    }
    # Hold repair names its buffers holdN, and the finish ECO its own eco_hold_N.
    if {[regexp {^(hold\d+|eco_hold_\d+)$} $name]} { incr holds }
  }
  figure "clock buffers, $level" "$buffers ($dummy_loads dummy loads, $idle_buffers others with no load)" "$odb, clock network"
  figure "delay cells, $level" "$delays ($idle_delays with no load)" "$odb, delaybuf_* and HB* on the clock network"
  figure "hold buffers, $level" $holds "$odb, holdN and eco_hold_N"

  # WIRE
  # Centre-line length of the routed paths of each net. report_wire_length
  # would serve, but it looks nets up by name and misses every escaped name
  # such as u_phy_if.g_channel\[8\].channel_clk.
  set length 0
  set unrouted {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
      }
      continue
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      set last [$path cget -point]
      while {[$iterator getNextShape $shape]} {
        set point [$shape cget -point]
        incr length [expr {abs([$point getX] - [$last getX]) + abs([$point getY] - [$last getY])}]
        set last $point
      }
    }
  }
  if {[llength $unrouted]} {
    lappend failures "[llength $unrouted] clock nets with loads have no route, first: [lrange $unrouted 0 4]"
  }
  set microns [expr {double($length) / [$block getDbUnitsPerMicron]}]
  figure "clock wire length, $level" "[format %.1f $microns] um over [dict size $nets] nets" "$odb, routed clock nets"
} else {
  # FLAT TIMING
  source scripts/load_final.tcl
  set session "flat $mode $corner"

  # A top register is gated when the first cell ahead of it, past buffers and
  # inverters, is a clock gate, and free-running when that is the clk port.
  proc gated {pin} {
    set net [get_nets -of_objects $pin]
    while {1} {
      set name [get_full_name $net]
      if {[info exists ::gated_net($name)]} { return $::gated_net($name) }
      if {[llength [get_ports -quiet -of_objects $net]]} {
        set ::gated_net($name) 0
        return 0
      }
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $drivers] != 1} {
        error "clock net $name has [llength $drivers] drivers"
      }
      set cell [get_cells -of_objects $drivers]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master]} {
        set ::gated_net($name) 1
        return 1
      }
      if {![regexp $::buffer_pattern $master]} {
        error "clock net $name is driven by [get_full_name $cell] ($master)"
      }
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }

  # A cross-level path starts in a slice and ends at the top, or the reverse,
  # so it passes a slice pin. The clock pin is left out. A path from or to a
  # port of the top is no register-to-register path and is passed over (on
  # the second release 1.1 build the worst hold path through a slice pin at
  # FF started at the port scan_in[11]).
  proc cross_level_path {delay} {
    set pins [lsearch -all -inline -not -glob [lmap pin [get_pins u_slice*/*] {get_full_name $pin}] */clk]
    foreach path [find_timing_paths -path_delay $delay -through [get_pins $pins] -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      if {[llength [get_ports -quiet $start]] || [llength [get_ports -quiet $end]]} continue
      if {[regexp {^u_slice\d+/} $start] != [regexp {^u_slice\d+/} $end]} {
        return [list $start $end [get_property $path slack]]
      }
    }
    error "no $delay path runs between a slice and the top"
  }

  # OCV derates off, with the typical-only derate on the SRAMs kept, since
  # that one stands for the model and not for variation.
  proc without_ocv {} {
    unset_timing_derate
    foreach name $::sram_cells {
      set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$name]
      set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$name]
    }
  }

  if {$corner eq "SS"} {
    # ARRIVALS
    # The same sinks and arrival as the skew check: register clock pins of the
    # kit's cells and the PHY clock pin, late rising arrival with the derates.
    set groups [dict create]
    foreach pin [all_registers -clock_pins] {
      if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      if {![regexp {^(u_slice\d+)/} [get_full_name $pin] -> group]} {
        set group [expr {[gated $pin] ? "top gated registers" : "top free-running registers"}]
      }
      dict lappend groups $group $pin
    }
    dict set groups "PHY clock pin u_phy/clk" [get_pins u_phy/clk]
    foreach group [list "top gated registers" "top free-running registers" "PHY clock pin u_phy/clk" \
        u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7] {
      if {![dict exists $groups $group]} {
        lappend failures "no clock sinks in $group"
        continue
      }
      set values {}
      foreach pin [dict get $groups $group] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) >= 1e30} {
          lappend failures "[get_full_name $pin] has no clock arrival"
          continue
        }
        lappend values $arrival
      }
      if {[llength $values] == 0} continue
      set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
      set count [expr {[llength $values] == 1 ? "1 sink" : "[llength $values] sinks"}]
      figure "clock arrival, $group" [format "mean %.1f ps, min %.1f, max %.1f, %s" \
        $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $count] \
        "$session, arrival_max_rise"
    }
    set delay max
    set check setup
  } else {
    set delay min
    set check hold
  }

  # OCV PESSIMISM
  lassign [cross_level_path $delay] start end derated
  without_ocv
  set plain [get_property [find_timing_paths -path_delay $delay -from [get_pins $start] -to [get_pins $end]] slack]
  if {![string is double -strict $plain] || abs($plain) >= 1e30} {
    lappend failures "no $check path from $start to $end without the derates"
  } else {
    figure "OCV pessimism, worst cross-level $check path ($corner)" \
      [format "%.1f ps (slack %.1f ps derated, %.1f ps without)" [expr {$plain - $derated}] $derated $plain] \
      "$session, $start to $end"
  }
}
close $result
if {[llength $failures]} {
  foreach failure $failures { puts "failure: $failure" }
  exit 1
}
