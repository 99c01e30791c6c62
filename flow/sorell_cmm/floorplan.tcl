# OUTLINE
# Every size below comes from the views that are read, so a new slice
# abstract moves the die, the spine and the pins with it.
set block [ord::get_db_block]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

set slice_master [[ord::get_db] findMaster cmm_slice]
set phy_master [[ord::get_db] findMaster cmm_rx_phy]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set phy_width [um [$phy_master getWidth]]
set phy_height [um [$phy_master getHeight]]

set margin $floorplan(core_margin)
set column_grid $floorplan(column_grid)
set spine [snap_up $floorplan(spine) $row_height]
set channel [expr {[snap_up [expr {$slice_width + $floorplan(channel)}] $column_grid] - $slice_width}]
if {$channel > $floorplan(channel_limit)} {
  error "slice channel of $channel um is over the $floorplan(channel_limit) um limit"
}

set core_left $margin
set core_bottom $margin
set strip_left [expr {$core_left + $phy_width + $floorplan(phy_halo)}]
set first_column [snap_up [expr {$strip_left + $floorplan(phy_strip)}] $column_grid]
set columns {}
for {set column 0} {$column < 4} {incr column} {
  lappend columns [expr {$first_column + $column * ($slice_width + $channel)}]
}
set slices_right [expr {[lindex $columns end] + $slice_width}]
set core_right [expr {$core_left + [snap_up [expr {$slices_right + $floorplan(east_room) - $core_left}] $site_width]}]
set core_top [expr {$core_bottom + 2 * $slice_height + $spine}]
set die_width [expr {$core_right + $margin}]
set die_height [expr {$core_top + $margin}]

set south_row $core_bottom
set spine_bottom [expr {$south_row + $slice_height}]
set spine_top [expr {$spine_bottom + $spine}]
set north_row $spine_top
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]

# The common stage sized a first outline from the area alone, so its rows and
# tracks give way to the derived die.
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $track_script

puts [format "floorplan: die %.3f x %.3f um, slice %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $die_width $die_height $slice_width $slice_height $channel $spine]

# SLICES
# South row slices 0 to 3 are mirrored (MX) and north row slices 4 to 7 are
# upright, so every slice turns its pin edge to the spine.
for {set slice 0} {$slice < 8} {incr slice} {
  set x [lindex $columns [expr {$slice % 4}]]
  if {$slice < 4} {
    place_macro -macro_name u_slice$slice -location [list $x $south_row] -orientation MX -exact
  } else {
    place_macro -macro_name u_slice$slice -location [list $x $north_row] -orientation R0 -exact
  }
}

# PHY
# Centred on the spine on a 0.192 um step, which keeps its M4 and M6 pins on
# their tracks.
set phy_grid 0.192
set phy_bottom [expr {round(($spine_centre - $phy_height / 2) / $phy_grid) * $phy_grid}]
place_macro -macro_name u_phy -location [list $core_left $phy_bottom] -orientation R0 -exact
set phy_top [expr {$phy_bottom + $phy_height}]
set phy_right [expr {$core_left + $phy_width}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUTS
# The PHY halo and the channels carry no cells. Rows are cut there and under
# the macros, and hard blockages keep repair and tree buffers out as well.
#
# The slice rows' keep-outs come from the placed slices' boxes and reach one
# row into the spine. A spine row that ended on a slice edge laid its M1 and
# M2 rails half over the slice, whose obstructions reach its edge, and those
# rails shorted to them.
set halo $floorplan(phy_halo)
set slice_rows {}
foreach row_name {south north} first {0 4} {
  set left Inf; set bottom Inf; set right -Inf; set top -Inf
  for {set slice $first} {$slice < $first + 4} {incr slice} {
    set box [[$block findInst u_slice$slice] getBBox]
    set left [expr {min($left, [um [$box xMin]])}]
    set bottom [expr {min($bottom, [um [$box yMin]])}]
    set right [expr {max($right, [um [$box xMax]])}]
    set top [expr {max($top, [um [$box yMax]])}]
  }
  if {$row_name eq "south"} {
    set top [expr {$top + $floorplan(slice_row_inset) * $row_height}]
  } else {
    set bottom [expr {$bottom - $floorplan(slice_row_inset) * $row_height}]
  }
  lappend slice_rows [list $left $bottom $right $top]
}
set keepouts [list \
  [list $core_left [expr {$phy_bottom - $halo}] [expr {$phy_right + $halo}] [expr {$phy_top + $halo}]] \
  {*}$slice_rows]

create_blockage -region [lindex $keepouts 0]
foreach row_bottom [list $south_row $north_row] {
  foreach x [lrange $columns 0 end-1] {
    set channel_left [expr {$x + $slice_width}]
    create_blockage -region [list $channel_left $row_bottom [expr {$channel_left + $channel}] [expr {$row_bottom + $slice_height}]]
  }
}

foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_left [um [$row_box xMin]]
  set row_right [um [$row_box xMax]]
  set row_bottom [um [$row_box yMin]]
  set row_top [um [$row_box yMax]]
  set pieces [list [list $row_left $row_right]]
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$row_top <= $bottom || $row_bottom >= $top} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece from to
      if {$right <= $from || $left >= $to} {
        lappend kept $piece
        continue
      }
      if {$left > $from} {
        lappend kept [list $from [expr {min($to, $left)}]]
      }
      if {$right < $to} {
        lappend kept [list [expr {max($from, $right)}] $to]
      }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list $row_left $row_right]} {
    continue
  }

  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set site_step [$row_site getWidth]
  set row_origin [$row_box xMin]
  odb::dbRow_destroy $row
  set part 0
  foreach piece $pieces {
    lassign $piece from to
    set first [expr {int(ceil(double([dbu $from] - $row_origin) / $site_step))}]
    set last [expr {int(floor(double([dbu $to] - $row_origin) / $site_step))}]
    set sites [expr {$last - $first}]
    if {$sites * $site_step < [dbu $floorplan(row_min_width)]} {
      continue
    }
    odb::dbRow_create $block ${name}_$part $row_site [expr {$row_origin + $first * $site_step}] \
      [$row_box yMin] $orient HORIZONTAL $sites $site_step
    incr part
  }
}

# PINS
# Every top port leaves on the east edge around the spine centre: the clock in
# the middle, results on both sides of it, then reset and scan. Pins alternate
# M4 and M6 so that each layer has a pin every two slots.
set slot $floorplan(pin_slot)
set results [list result_valid]
for {set bit 95} {$bit >= 0} {incr bit -1} {
  lappend results "result_data\[$bit\]"
}
set half [expr {[llength $results] / 2}]
set scan_inputs [lmap port [get_ports {scan_in[*]}] {get_full_name $port}]
set scan_outputs [lmap port [get_ports {scan_out[*]}] {get_full_name $port}]
set north_pins [concat [lrange $results 0 [expr {$half - 1}]] [list rst_n scan_en] [lsort -dictionary $scan_inputs]]
set south_pins [concat [lrange $results $half end] [lsort -dictionary $scan_outputs]]

set pin_layers {M4 M6}
set pin_pitch {0.048 0.064}
set pin_offset {0.012 0.016}
set pin_width {0.024 0.032}
set pin_length 0.288
set east_x [expr {$die_width - $pin_length / 2}]

proc place_east_pin {name position} {
  set layer [expr {$position % 2}]
  set pitch [lindex $::pin_pitch $layer]
  set offset [lindex $::pin_offset $layer]
  set target [expr {$::spine_centre + $position * $::slot}]
  set y [expr {round(($target - $offset) / $pitch) * $pitch + $offset}]
  place_pin -pin_name $name -layer [lindex $::pin_layers $layer] \
    -location [list $::east_x $y] -pin_size [list $::pin_length [lindex $::pin_width $layer]]
}

place_east_pin clk 0
set position 1
foreach name $north_pins {
  place_east_pin $name $position
  incr position
}
set position -1
foreach name $south_pins {
  place_east_pin $name $position
  incr position -1
}
