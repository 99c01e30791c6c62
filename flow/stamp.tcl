lassign $argv level stage stamp
set before [info vars]
source flow/kit.tcl
source flow/$level/setup.tcl
set settings [lsort [lmap name [info vars] {
  if {$name in $before || $name in {before argv argc argv0}} continue
  set name
}]]

# STAGES
# scripts, setting arrays and the earlier result that each stage reads
set stages {
  1_synth    {{flow/synth.tcl flow/netlist.tcl} {synth} {}}
  2_floorplan {{flow/floorplan.tcl flow/scan.tcl floorplan.tcl pdn.tcl} {floorplan pdn} 1_synth.v}
  3_1_global {{flow/global_place.tcl flow/scan.tcl} {place} 2_floorplan.stamp}
  3_place    {{flow/place.tcl} {place} 3_1_global.stamp}
  4_cts      {{flow/cts.tcl clock.tcl} {cts route} 3_place.stamp}
  5_route    {{flow/route.tcl} {route} 4_cts.stamp}
  6_final    {{flow/finish.tcl flow/gds.py eco.tcl extract.tcl eco_clock.tcl} {finish} 5_route.stamp}
  views      {{flow/views.tcl} {views} 6_final.stamp}
}
if {![dict exists $stages $stage]} { error "unknown stage $stage" }
lassign [dict get $stages $stage] scripts arrays earlier
set build [file dirname $stamp]

# SETTINGS
set text {}
foreach name $settings {
  if {[array exists $name]} {
    if {$name in $arrays} { lappend text $name [lsort -stride 2 [array get $name]] }
  } elseif {$stage ne "1_synth" || $name in {design rtl_files rtl_defines macros macro_libs}} {
    lappend text $name [set $name]
  }
}

# FILES
# Settings count by value above, so the setup file itself is left out.
set files [list flow/kit.tcl $tech_lef $rc_script $track_script {*}$cell_lefs]
if {$stage ne "1_synth"} { lappend files flow/common.tcl }
foreach corner [dict keys $corner_libs] {
  lappend files {*}[kit_libs $corner]
}
foreach script $scripts {
  lappend files [expr {[file exists flow/$level/$script] ? "flow/$level/$script" : $script}]
}
foreach {name value} $text {
  foreach word [concat {*}$value] {
    if {[file isfile $word]} { lappend files $word }
  }
}
if {$earlier ne ""} { lappend files $build/$earlier }
set files [lsort -unique [lmap file $files { if {![file exists $file]} continue; set file }]]

# TOOLS
set tools [expr {$stage eq "1_synth" ? [exec yosys -V] : ""}]
append tools [exec openroad -version]

# STAMP
# Rewritten only when the digest changes, so make reruns a stage when the
# content of its inputs changes and not when their dates do.
set digest [exec md5sum {*}$files]
append digest \n[exec md5sum << [join [list $text $tools $stage] \n]]
set old ""
if {[file exists $stamp]} {
  set handle [open $stamp]
  set old [read $handle]
  close $handle
}
if {$old ne "$digest\n"} {
  file mkdir $build
  set handle [open $stamp w]
  puts $handle $digest
  close $handle
}
