# ROUTED-DATABASE FIXES

# HOLD ECO
# Global routes read some scan paths up to 27 ps more hold than extraction
# does. The last misses are repaired here on extracted parasitics, and only
# the nets of the new buffers and of the cells they pushed aside are routed
# again.
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/eco.spef
foreach corner $cts(corners) {
  read_spef -corner $corner $out/eco.spef
}

with_test_enable_free {
  set hold_slack [expr {[worst_slack -min] * 1000.0}]
}
puts [format "eco: worst hold slack %.1f ps on extracted parasitics" $hold_slack]
if {$hold_slack < $finish(eco_hold_margin)} {
  set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
  set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getLocation]
  }

  global_route -start_incremental
  with_test_enable_free {
    repair_timing -hold -hold_margin $finish(eco_hold_margin)
  }
  detailed_placement
  check_placement -verbose

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net 1 }
    }
  }
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter $route(end_iterations) -verbose 1

  with_test_enable_free {
    puts [format "eco: worst hold slack %.1f ps after the repair, before extraction" [expr {[worst_slack -min] * 1000.0}]]
  }
}
