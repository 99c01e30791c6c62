# ROUTED-DATABASE FIXES

# TIMING ECO
# Global routes read some scan paths over 20 ps more hold than extraction
# does, and a slice output into a clock gate enable 10 ps less setup. The
# last misses are repaired here on extracted parasitics, and only the nets of
# the new and changed cells and of the cells they pushed aside are routed
# again. Extraction runs in a session of its own, because it drops the
# router's patches from the database it reads, and the router then saw the
# whole layout as faulty.
exec env LEVEL=$level BUILD_DIR=$out STAGE_DB=$out/5_route.odb SPEF=$out/eco.spef \
  openroad -no_splash -threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}] -exit flow/$level/extract.tcl \
  > $out/logs/6_eco_extract.log 2>@ stderr
foreach corner $cts(corners) {
  read_spef -corner $corner $out/eco.spef
}
with_test_enable_free {
  set setup_slack [worst_slack -max]
  set hold_slack [worst_slack -min]
}
puts [format "eco: worst setup slack %.1f ps, hold slack %.1f ps on extracted parasitics" $setup_slack $hold_slack]

# The repair is off until its detailed route converges. On the top of
# 21058dd it stopped after 45 minutes with 515 markers left on DRT-1231 (a
# pin without an access point, on a net that it had not touched).
if {$finish(eco_repair) && ($setup_slack < $finish(eco_setup_margin) || $hold_slack < $finish(eco_hold_margin))} {
  set block [ord::get_db_block]
  set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
  set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  with_test_enable_free {
    repair_timing -setup -setup_margin $finish(eco_setup_margin) -repair_tns 100
    repair_timing -hold -hold_margin $finish(eco_hold_margin)
  }
  detailed_placement
  check_placement -verbose

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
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
}
