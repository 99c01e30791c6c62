yosys -import
source flow/kit.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(BUILD_DIR)
set reports $out/reports

# LIBRARIES
set libs [kit_libs slow $synth(vts)]
set synth_macro_libs [expr {[info exists synth(macro_libs)] ? $synth(macro_libs) : $macro_libs}]
foreach lib [concat $libs $synth_macro_libs] {
  read_liberty -lib -overwrite $lib
}

# A hardened block that synthesis sees by its RTL ports, so that the level
# above can be synthesised before the block's views exist
if {[info exists synth(port_files)]} {
  foreach file $synth(port_files) {
    read_verilog -lib -sv $file
  }
}

# READ
verilog_defaults -push
foreach define $rtl_defines {
  verilog_defaults -add -D$define
}
foreach file $rtl_files {
  read_verilog -defer -sv $file
}
verilog_defaults -pop
hierarchy -check -top $design
if {[info exists synth(blackboxes)]} {
  foreach name $synth(blackboxes) {
    blackbox $name
  }
}

# GENERIC SYNTHESIS
synth -flatten -top $design -noabc -arith_tree -extra-map +/choices/kogge-stone.v
tee -o $reports/1_synth_memories.txt select -list t:\$mem*
if {[llength [tee -q -s result.string select -list t:\$mem*]]} {
  error "synthesis left a memory that no macro holds"
}

# REGISTER NAMES
# Flops take the name of the register that they drive, so equivalence and the
# scan swap can find them.
splitnets
opt_clean -purge
yosys rename -wire t:\$_*DFF*

# MAPPING
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lsearch -inline $libs *SEQ*] {*}$dont_use_args
opt

set abc_constr $out/abc.constr
set handle [open $abc_constr w]
puts $handle "set_driving_cell [kit_cell BUFx2]"
puts $handle "set_load 3.898"
close $handle

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
setundef -zero
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  -D $synth(period) -constr $abc_constr {*}$lib_args {*}$dont_use_args

# CLEAN-UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf [kit_cell BUFx2] A Y
opt_clean -purge

# REPORTS
tee -o $reports/1_synth_check.txt check -assert -mapped
tee -o $reports/1_synth_stat.txt stat {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
