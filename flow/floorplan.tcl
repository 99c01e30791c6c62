source flow/common.tcl
source flow/scan.tcl

read_libraries slow
read_db $out/1_synth.odb
read_mode
set block [ord::get_db_block]

# MEASURED AREA
# Flops are counted as their scan twins, which replace them right after this stage.
set cell_area 0.0
set macro_area 0.0
set flops 0
set sram_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    if {[$master getName] ni $floorplan(hold_macros)} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
        incr sram_inputs
      }
    }
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    incr flops
    set master [find_master $twin]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# ROOM FOR LATER CELLS
set hold_area [master_area [find_master $hold_buffer]]
set tree_area [master_area [find_master [kit_cell $floorplan(tree_buffer)]]]
set later_area [expr {$sram_inputs * $floorplan(sram_hold_buffers) * $hold_area
  + $flops * $floorplan(scan_hold_share) * $hold_area
  + ceil(double($flops) / $floorplan(flops_per_tree_buffer)) * $tree_area}]

# OUTLINE
# Taps depend on the core, so the size is found by a few rounds of estimation.
# A level whose die is fixed names it instead.
set tap_area [master_area [find_master $tap_cell]]
set margin $floorplan(core_margin)
set aspect $floorplan(aspect)
set tap_estimate 0.0
for {set round 0} {$round < 4 && ![info exists floorplan(die)]} {incr round} {
  set need [expr {($cell_area + $later_area + $macro_area + $tap_estimate) / $floorplan(utilisation)}]
  set b [expr {2.0 * $margin * (1.0 + $aspect)}]
  set width [expr {($b + sqrt($b * $b - 4.0 * $aspect * (4.0 * $margin * $margin - $need))) / (2.0 * $aspect)}]
  set core_width [expr {$width - 2.0 * $margin}]
  set core_height [expr {$aspect * $width - 2.0 * $margin}]
  set rows [expr {$core_height / $row_height}]
  set tap_estimate [expr {$rows * (ceil($core_width / $tap_distance) + 2) * $tap_area}]
}
if {[info exists floorplan(die)]} {
  lassign $floorplan(die) die_width die_height
} else {
  set die_width [expr {$floorplan(width_grid) * round($width / $floorplan(width_grid))}]
  set die_height [expr {$floorplan(height_grid) * round($aspect * $die_width / $floorplan(height_grid))}]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $track_script

# MACROS, PINS AND BLOCKAGES
source flow/$level/floorplan.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)

# POWER GRID
source flow/$level/pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# PLAN RECORD
# The room kept for later cells travels with the database, so the checks can
# hold each stage to the planned utilisation.
odb::dbDoubleProperty_create $block planned_utilisation $floorplan(utilisation)
odb::dbDoubleProperty_create $block later_area $later_area

set file [open $reports/2_floorplan.txt w]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set taps 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { set taps [expr {$taps + [master_area [$inst getMaster]]}] }
}
puts $file [format "die                %.3f x %.3f um" $die_width $die_height]
puts $file [format "core               %.3f x %.3f um, %.1f um2" [um [$core dx]] [um [$core dy]] $core_area]
puts $file [format "cells after scan   %.1f um2 (%d flops)" $cell_area $flops]
puts $file [format "macros             %.1f um2" $macro_area]
puts $file [format "taps               %.1f um2" $taps]
puts $file [format "later cells        %.1f um2 (%d SRAM inputs)" $later_area $sram_inputs]
puts $file [format "utilisation        %.2f%% planned, %.2f%% placed now" \
  [expr {100.0 * ($cell_area + $macro_area + $taps + $later_area) / $core_area}] \
  [expr {100.0 * ($cell_area + $macro_area + $taps) / $core_area}]]
close $file

save_stage 2_floorplan
