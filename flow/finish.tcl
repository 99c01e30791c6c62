source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_route $cts(corners)
set_propagated_clock [all_clocks]

# ROUTED-DATABASE FIXES
source flow/$level/eco.tcl

# FILL
# Every threshold flavour gets its own fillers, so the implant rows stay whole.
set fillers {}
foreach vt $vts {
  foreach name $finish(fill_cells) { lappend fillers [kit_cell $name $vt] }
}
filler_placement $fillers
global_connect
check_placement -verbose

# DATABASE, DEF AND NETLIST
# Both are written ahead of extraction, which drops the router's patches.
save_stage 6_final
write_def $out/6_final.def
write_verilog $out/6_final.v

# STREAM
set gds_files [lmap vt $vts {format %s/gds/asap7sc7p5t_28_%s_220121a.gds $kit_dir [dict get $vt_tags $vt]}]
exec klayout -zz -r flow/gds.py -rd tech_file=$kit_dir/KLayout/asap7.lyt \
  -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lefs]] -rd def_file=$out/6_final.def \
  -rd design=$design -rd gds_files=[join $gds_files] -rd out_file=$out/6_final.gds \
  -rd blocks=[join [dict keys $finish(block_gds)]] -rd block_gds_files=[join [dict values $finish(block_gds)]] \
  -rd black_boxes=[join $finish(black_boxes)] >@ stdout 2>@ stderr

# EXTRACTION
# The kit has one set of extraction rules, so every corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $cts(corners) {
  read_spef -corner $corner $out/6_final.spef
}

# REPORTS
report_stage 6_final
report_worst_paths $reports/6_final_paths.txt 20
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/6_final_hold.txt
report_clock_skew -digits 1 > $reports/6_final_skew.txt
