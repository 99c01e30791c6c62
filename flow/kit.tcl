# ASAP7 KIT
set kit_dir [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/asap7" : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir $kit_dir/lib/NLDM
set lef_dir $kit_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# VT FLAVOURS
# The first flavour gives the flops, clock buffers, ties and taps.
set vts {RVT LVT SLVT}
set vt_tags {RVT R LVT L SLVT SL}

# CORNERS
# Liberty corner name for each analysis corner
set corner_libs {slow SS fast FF typical TT}

proc kit_libs {corner {vts ""}} {
  if {$vts eq ""} { set vts $::vts }
  set flavour [dict get $::corner_libs $corner]
  set files {}
  foreach vt $vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${flavour}_nldm_${date}.lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${flavour}_nldm_220123.lib
  }
  return $files
}

proc kit_cell {name {vt RVT}} {
  return ${name}_ASAP7_75t_[dict get $::vt_tags $vt]
}

set cell_lefs {}
foreach vt $vts {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}

# CELL CHOICES
# The kit bars the fractional drives to ease routing. DFFHQx4 has no scan twin,
# so every register is mapped to DFFHQN and swapped for SDFH later.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tie_high [list [kit_cell TIEHIx1] H]
set tie_low [list [kit_cell TIELOx1] L]
set tap_cell [kit_cell TAPCELL]
set tap_distance 25
set port_buffer [kit_cell BUFx4]
set hold_buffer [kit_cell BUFx2]

# PARASITIC ESTIMATES
set rc_script $kit_dir/setRC.tcl
set track_script $kit_dir/openRoad/make_tracks.tcl
