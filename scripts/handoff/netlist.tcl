source flow/common.tcl
set folder $::env(HANDOFF)

read_libraries slow
read_db $out/6_final.odb

# PHYSICAL-ONLY CELLS
# Taps, fill and decap have no Liberty cell, so the logical netlist leaves
# them out to link in a timer or a simulator. The netlist with supplies keeps
# every cell for LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $folder/$design.v
write_verilog -include_pwr_gnd $folder/${design}_pg.v
