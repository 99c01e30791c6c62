source flow/common.tcl
load_stage 3_1_global $place(corners)

# ELECTRICAL REPAIR
# The stitched scan nets are new since the last repair.
estimate_parasitics -placement
with_test_enable_free {
  repair_design {*}[repair_design_options place]
}

# LEGALISATION
# The legaliser takes a partial blockage for a full one, so the channel
# density limits end with global placement.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 3_place
report_stage 3_place
report_worst_paths $reports/3_place_paths.txt 20
