source flow/common.tcl

read_lefs
read_libraries slow
read_verilog $out/1_synth.v
link_design $design
read_mode
save_stage 1_synth
