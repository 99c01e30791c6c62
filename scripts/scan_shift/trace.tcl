source flow/kit.tcl
set level $::env(SCAN_LEVEL)
set out $::env(SCAN_OUT)
set_thread_count 4

# LIBRARIES
# Liberty gives the buffer and inverter functions. The slice netlist is read as
# a module, so the slice abstract is left out.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef {fakeram7_128x64 fakeram_256x128} {
  read_lef $lef_dir/$lef.lef
}
if {$level eq "sorell_cmm"} {
  read_lef views/cmm_rx_phy.lef
}
suppress_message STA 1212
foreach lib [kit_libs typical] {
  read_liberty $lib
}

# NETLISTS
foreach netlist $::env(SCAN_NETLISTS) {
  read_verilog $netlist
}
link_design $level
set block [ord::get_db_block]

# ELEMENT CLASSES
# Scan flops are the cells with SI and SE pins. A cell whose output follows an
# internal state and is not a scan flop must be a latch, because a plain
# register in a chain would not shift.
proc element_class {inst pin} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    return [list flop [expr {$pin eq "QN"}] SI]
  }
  if {[regexp {^D[HL]Lx} $name]} {
    return [list latch [expr {$pin eq "QN"}] D]
  }
  set cell [get_lib_cells -quiet $name]
  if {[llength $cell] == 1} {
    set inputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} { lappend inputs [$mterm getName] }
    }
    if {[llength $inputs] == 1} {
      if {[$cell is_buffer]} { return [list buffer 0 [lindex $inputs 0]] }
      if {[$cell is_inverter]} { return [list inverter 1 [lindex $inputs 0]] }
    }
  }
  return [list other 0 ""]
}

proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [list iterm $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers [list bterm $bterm] }
  }
  return $drivers
}

# CHAIN TRACE
# Each chain is walked back from its scan_out port to the scan_in port of the
# same index, so that every step has exactly one driver to follow.
proc trace_chain {chain} {
  global block visited
  set port [$block findBTerm scan_out\[$chain\]]
  if {$port eq "NULL"} { return "broken no port scan_out\[$chain\]" }
  set net [$port getNet]
  set flops 0
  set inversions 0
  set latches 0
  set gates 0
  while {1} {
    if {$net eq "NULL"} { return "broken unconnected pin after $flops flops" }
    set drivers [net_drivers $net]
    if {[llength $drivers] != 1} {
      return "broken net [$net getName] has [llength $drivers] drivers after $flops flops"
    }
    lassign [lindex $drivers 0] kind driver
    if {$kind eq "bterm"} {
      if {[$driver getName] ne "scan_in\[$chain\]"} {
        return "broken starts at port [$driver getName] after $flops flops"
      }
      return "flops $flops inversions $inversions latches $latches gates $gates"
    }
    set inst [$driver getInst]
    if {[dict exists $visited [$inst getName]]} {
      return "broken [$inst getName] is reached twice after $flops flops"
    }
    dict set visited [$inst getName] $chain
    lassign [element_class $inst [[$driver getMTerm] getName]] class inverts input
    switch $class {
      flop { incr flops }
      latch { incr latches }
      buffer - inverter { incr gates }
      default {
        return "broken passes [$inst getName] ([[$inst getMaster] getName]) after $flops flops"
      }
    }
    incr inversions $inverts
    set net [[$inst findITerm $input] getNet]
  }
}

# PORTS
set inputs 0
set outputs 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} { incr inputs }
  if {[string match {scan_out\[*\]} [$bterm getName]]} { incr outputs }
}

set report [open $out/chains.txt w]
puts $report "ports $inputs $outputs"

set visited [dict create]
for {set chain 0} {$chain < $outputs} {incr chain} {
  puts $report "chain $chain [trace_chain $chain]"
}

# REGISTERS OFF THE CHAINS
set scan_flops 0
set unchained 0
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    incr scan_flops
    if {![dict exists $visited [$inst getName]]} { incr unchained }
  } elseif {[regexp {^DFF} [$master getName]]} {
    incr plain
  }
}
puts $report "registers $scan_flops unchained $unchained plain $plain"
close $report

# PHYSICAL CELLS
# Taps and fillers have no signal pins and no Liberty, so they get empty modules.
set stubs [open $out/physical_cells.v w]
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $masters [$master getName]]} continue
  dict set masters [$master getName] 1
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals == 0} {
    puts $stubs "module [$master getName] ();\nendmodule\n"
  }
}
close $stubs
