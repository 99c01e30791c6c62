source flow/kit.tcl
source flow/$::env(LEVEL)/setup.tcl
read_db $::env(BUILD_DIR)/3_place.odb

# The power grid would hide the cells, so this session drops it before the
# picture and writes nothing back.
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
save_image -web -width 800 $::env(BUILD_DIR)/placed.png
