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
set view $out/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view

# PIN SLEW LIMIT
# The model carries no slew limit, so a level that reads it would drive the
# block's inputs with any slew. The block's input pins feed kit cells, so the
# view takes the kit's own default limit at the corner, in the model's unit.
set limit ""
foreach lib [kit_libs $corner] {
  regexp {default_max_transition\s*:\s*([0-9.]+)} [exec sh -c "zcat -f $lib | head -n 200"] -> limit
  if {$limit ne ""} break
}
if {$limit eq ""} { error "no default_max_transition in the kit's Liberty at $corner" }
set handle [open $view]
set text [read $handle]
close $handle
if {![regsub {(\n\s*time_unit\s*:\s*"1ps";)} $text "\\1\n  default_max_transition         : $limit;" text]} {
  error "the model's time unit is not 1ps, so the slew limit has no unit to follow"
}
set handle [open $view w]
puts -nonewline $handle $text
close $handle

# ABSTRACT
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
