yosys -import
source flow/kit.tcl
set out $::env(RESULT_DIR)

# LOGIC CELLS
# Functional models from the typical Liberty. Cells without a function are
# skipped here, so a netlist that uses one fails to build.
foreach lib [kit_libs typical] {
  read_liberty -overwrite -ignore_miss_func $lib
}
write_verilog -noattr $out/cells.v

# CLOCK GATES
# The kit's ICG is a statetable, which Yosys cannot read, so each one gets a
# latch model: the enable is held while the clock is high.
set names {}
foreach lib [kit_libs typical] {
  if {![string match *SEQ* $lib]} continue
  set handle [open $lib]
  foreach {match name} [regexp -all -inline {cell\s*\(\s*"?(ICG\w+)} [read $handle]] {
    lappend names $name
  }
  close $handle
}
if {![llength $names]} {
  error "no ICG cell found in the typical Liberty"
}
set handle [open $out/icg_cells.v w]
foreach name [lsort -unique $names] {
  puts $handle "module $name (GCLK, ENA, SE, CLK);"
  puts $handle "  output GCLK;"
  puts $handle "  input ENA, SE, CLK;"
  puts $handle "  reg enable_latched;"
  puts $handle "  always @*"
  puts $handle "    if (!CLK)"
  puts $handle "      enable_latched = ENA | SE;"
  puts $handle "  assign GCLK = CLK & enable_latched;"
  puts $handle "endmodule"
  puts $handle ""
}
close $handle
