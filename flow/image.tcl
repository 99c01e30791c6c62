source flow/kit.tcl
source flow/$::env(LEVEL)/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_db $::env(BUILD_DIR)/$stage.odb

# The power grid would hide the cells, so this session drops it before the
# picture and writes nothing back.
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
save_image -web -width 800 $::env(BUILD_DIR)/[expr {$stage eq "3_place" ? "placed" : "routed"}].png
