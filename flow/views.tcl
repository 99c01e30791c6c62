source flow/common.tcl
set corner $::env(CORNER)
read_libraries $corner
read_db $out/6_final.odb

# TIMING MODEL
# The port driver would be counted into every arc of the model, so the
# constraints are read without it.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_mode
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef
file mkdir $out/views
write_timing_model -library_name ${design}_$corner $out/views/${design}_$corner.lib

# ABSTRACT
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
