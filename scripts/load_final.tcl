source flow/kit.tcl
source scripts/level_inputs.tcl

# INPUTS
# The top is linked flat, with every slice instance as the slice netlist.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "sorell_cmm"}]
set mode $::env(MODE)
set corner $::env(CORNER)
set analysis [dict get {SS slow FF fast TT typical} $corner]

check_current $slice_run $slice_odb
set slice_netlist [need_file $slice_run/layout/final.v "slice final netlist"]
set slice_spef [need_file $slice_run/parasitics/$corner.spef "slice $corner SPEF"]
if {$level eq "sorell_cmm"} {
  check_current $top_run $top_odb
  set top_netlist [need_file $top_run/layout/final.v "top final netlist"]
  set top_spef [need_file $top_run/parasitics/$corner.spef "top $corner SPEF"]
  set phy_lib [need_file views/cmm_rx_phy_[string tolower $corner].lib "PHY Liberty"]
}
set sdc [need_file constraints/${level}_$mode.sdc "SDC"]

# LIBRARIES
# The kit's Liberty has timing groups on output pins, which OpenSTA reports
# line by line and ignores.
suppress_msg 1212
foreach lib [kit_libs $analysis] {
  read_liberty $lib
}
set sram_cells {fakeram7_128x64 fakeram_256x128}
foreach name $sram_cells {
  read_liberty [need_file $lib_dir/$name.lib "SRAM Liberty"]
}
if {$level eq "sorell_cmm"} {
  read_liberty $phy_lib
}

# NETLISTS
# A module that no netlist defines must stop the run rather than become an
# empty black box. The slice netlist is read last because a later definition
# of a module replaces an earlier one, and the top netlist may carry an empty
# cmm_slice of its own.
if {$level eq "sorell_cmm"} {
  read_verilog $top_netlist
}
read_verilog $slice_netlist
if {![link_design -no_black_boxes $level]} {
  error "$level does not link from its final netlists"
}

set slice_names {}
if {$level eq "sorell_cmm"} {
  set slice_names [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == cmm_slice" *] {get_full_name $cell}]]
  if {$slice_names ne {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}} {
    error "expected cmm_slice instances u_slice0 to u_slice7, found: $slice_names"
  }
  set slice_cells [llength [get_cells -quiet u_slice0/*]]
  foreach name $slice_names {
    if {$slice_cells == 0 || [llength [get_cells -quiet $name/*]] != $slice_cells} {
      error "$name does not hold the slice netlist"
    }
  }
}

# PARASITICS
proc read_parasitics {file args} {
  set handle [open $file]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match "\*D_NET*" $line]} break
  }
  close $handle
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

if {$level eq "sorell_cmm"} {
  read_parasitics $top_spef
  foreach name $slice_names {
    read_parasitics $slice_spef -path $name
  }
} else {
  read_parasitics $slice_spef
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no driver counts:\n$annotation"
}

# CONSTRAINTS
# The top SDC times the slices as hard views, so the typical-only derate on
# the SRAMs, which the slice SDC applies, is repeated here for the flat run.
set ::clock_tree_built 1
read_sdc $sdc
foreach name $sram_cells {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$name]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$name]
}
set_propagated_clock [all_clocks]
