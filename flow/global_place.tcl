source flow/common.tcl
source flow/scan.tcl
load_stage 2_floorplan $place(corners)

# SCAN FLOPS
puts "scan swap: [scan_swap] flops"

# NETLIST CLEAN-UP
# The port buffers skip inputs held by case analysis, hence the release.
remove_buffers
with_test_enable_free {
  buffer_ports -buffer_cell $port_buffer
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place(density)
estimate_parasitics -placement

# ELECTRICAL REPAIR
with_test_enable_free {
  repair_design {*}[repair_design_options place]
}

# SCAN CHAINS
set first_chain [expr {[info exists place(scan_first_chain)] ? $place(scan_first_chain) : 0}]
puts "scan chains: [scan_stitch $place(scan_chains) $place(scan_column) [kit_cell $place(lockup)] $first_chain]"

# CONSTANT OUTPUTS
# After the stitching, which hands some tied outputs to the chains.
puts "tied outputs: [split_tied_outputs] given their own tie cell"

save_stage 3_1_global
report_stage 3_1_global
