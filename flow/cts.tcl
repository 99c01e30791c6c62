source flow/common.tcl
load_stage 3_place $cts(corners)
estimate_parasitics -placement

# CLOCK TREE
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree keeps its RVT buffers and their sizes through timing repair. The
# supplies are joined first, since global_connect skips untouchable cells.
global_connect
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(clkbuf|clkload|delaybuf|sram_clkbuf)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
report_clock_skew -digits 1 > $reports/4_cts_skew.txt
report_clock_latency -digits 1 >> $reports/4_cts_skew.txt

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean register clock, which exists only now.
set ::clock_tree_built 1
read_mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
with_test_enable_free {
  repair_timing -setup -repair_tns 100
  set buffer_limit [expr {[info exists cts(hold_buffer_percent)] ? [list -max_buffer_percent $cts(hold_buffer_percent)] : {}}]
  repair_timing -hold -hold_margin $cts(hold_margin) {*}$buffer_limit
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 4_cts
report_stage 4_cts
report_worst_paths $reports/4_cts_paths.txt 20
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/4_cts_hold.txt
