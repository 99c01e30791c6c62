# TIMING ON ROUTED WIRES
# No repair runs on the routed database: a repair round with incremental
# routing broke net connectivity in the router (DRT-0206), so the hold margin
# of the earlier stages is set to keep routed hold positive instead.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/5_route.spef
foreach corner $cts(corners) {
  read_spef -corner $corner $out/5_route.spef
}
set handle [open $reports/5_route_timing.txt w]
puts $handle [format "routed, extracted: setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $handle
