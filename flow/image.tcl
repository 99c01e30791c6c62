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
# CLOCK NETS
# The clock picture keeps only the clock nets, their cells and the macros.
if {[info exists ::env(CLOCK_NETS)]} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1; break }
    }
    if {!$clocked} { odb::dbInst_destroy $inst }
  }
  save_image -web -width 1200 $::env(BUILD_DIR)/clock.png
  return
}
save_image -web -width 800 $::env(BUILD_DIR)/[expr {$stage eq "3_place" ? "placed" : "routed"}].png
