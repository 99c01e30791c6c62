# ROUTED-DATABASE FIXES

# HOLD ON EXTRACTED PARASITICS
# Global routes read some scan paths up to 27 ps more hold than extraction
# does, which the hold margin at routing now covers. The routed database is
# extracted here and its worst hold slack reported. A repair here would need
# the router again: on the previous top, an incremental detailed route after
# 26 hold buffers rose from 95,000 to 320,000 markers within ten minutes and
# was stopped, so a miss is left to sign-off to show.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/eco.spef
foreach corner $cts(corners) {
  read_spef -corner $corner $out/eco.spef
}
with_test_enable_free {
  set hold_slack [expr {[worst_slack -min] * 1000.0}]
  report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/6_eco_hold.txt
}
puts [format "eco: worst hold slack %.1f ps on extracted parasitics, both modes" $hold_slack]
if {$hold_slack < 0.0} {
  puts "eco: hold misses remain, see $reports/6_eco_hold.txt"
}
