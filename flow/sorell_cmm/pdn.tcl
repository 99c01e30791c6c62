# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PHY -inst_pattern {^u_phy$} -pin_pattern {^VDD_PHY$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PHY

# BUMP COLUMNS
# The core bump columns divide the slice column pitch, so that one column
# stands on every slice's centre line, where the sign-off enters the slice's
# current. M9 repeats a whole number of times per column, and every pad is
# centred between a VDD and a VSS strap, which gives both nets the same feed.
set block [ord::get_db_block]
set first_slice [[$block findInst u_slice0] getBBox]
set next_slice [[$block findInst u_slice1] getBBox]
set column_pitch [expr {[um [expr {[$next_slice xMin] - [$first_slice xMin]}]] / $pdn(bump_columns_per_slice)}]
set anchor [um [expr {([$first_slice xMin] + [$first_slice xMax]) / 2}]]
set bump_margin [expr {$pdn(bump_pad) / 2 + $pdn(bump_edge)}]
set bump_origin [expr {$anchor - floor(($anchor - $bump_margin) / $column_pitch) * $column_pitch}]

set m9_pitch [expr {$column_pitch / $pdn(m9_per_column)}]
set m9_spacing [expr {$m9_pitch / 2 - $pdn(m9_width)}]
if {$m9_spacing < $pdn(m9_min_spacing)} {
  error [format "M9 straps of %.3f um leave %.3f um between them on a %.3f um pitch" $pdn(m9_width) $m9_spacing $m9_pitch]
}
set vdd_strap [expr {$bump_origin - $m9_pitch / 4}]
set core_offset [expr {fmod($vdd_strap - [um [[$block getCoreArea] xMin]], $m9_pitch)}]
set phy_offset [expr {fmod($vdd_strap - [um [[[$block findInst u_phy] getBBox] xMin]], $m9_pitch)}]

# CORE GRID
# M1 to M6 repeat the slice grid in the spine and the PHY strip. M7 crosses
# everything and lands on the slice M6 pins, and M8 and M9 form the mesh that
# the bumps feed.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing 0.072 -pitch $pdn(m5_pitch) -offset 0.3 \
  -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing 0.096 -pitch $pdn(m6_pitch) -offset 0.513 \
  -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width $pdn(m7_width) -spacing $pdn(m7_spacing) -pitch $pdn(m7_pitch) -offset $pdn(m7_offset) \
  -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $pdn(m8_width) -spacing $pdn(m8_spacing) -pitch $pdn(m8_pitch) \
  -offset $pdn(m8_offset) -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $pdn(m9_width) -spacing $m9_spacing -pitch $m9_pitch \
  -offset $core_offset -nets {VDD VSS}

# Vias above M6 get wider cut pitches than pdngen's defaults, which break the
# V6 and V8 spacing rules of the kit's deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(v6_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(v8_cut_pitch)

# SLICES
# M7 is nearly solid over the slices, which draw most of the current and
# carry almost no top-level M7 routing. The sign-off enters a slice's current
# at the middle of each of its M6 pins, so a VDD and a VSS strap stand either
# side of the slice's centre line, each close to that point.
set slice_width [um [[[ord::get_db] findMaster cmm_slice] getWidth]]
set strap_step [expr {$pdn(m7_width) + $pdn(m7_spacing)}]
set slice_offset [expr {fmod($slice_width / 2 - $strap_step / 2, $pdn(m7_slice_pitch))}]
define_pdn_grid -name slices -macro -cells cmm_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 -width $pdn(m7_width) -spacing $pdn(m7_spacing) -pitch $pdn(m7_slice_pitch) \
  -offset $slice_offset -nets {VDD VSS}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $pdn(v6_cut_pitch)
add_pdn_connect -grid slices -layers {M7 M8}

# PHY
# Its M8 pins take the place of the mesh's M8 over the block, and its M9
# straps sit on the tracks of the core M9 straps.
define_pdn_grid -name phy -macro -cells cmm_rx_phy -voltage_domains CORE -halo $pdn(phy_halo)
add_pdn_stripe -grid phy -layer M9 -width $pdn(m9_width) -spacing $m9_spacing -pitch $m9_pitch \
  -offset $phy_offset -nets {VDD_PHY VSS}
add_pdn_connect -grid phy -layers {M8 M9} -cut_pitch $pdn(v8_cut_pitch)

# FINISHING
# The common stage runs pdngen right after this file. The VSS bridges, the
# bump pins and the feed points need the built grid, so pdngen is wrapped to
# add them as soon as it returns.
rename pdngen pdngen_grid
proc pdngen {args} {
  pdngen_grid {*}$args
  uplevel #0 finish_top_grid
}

proc finish_top_grid {} {
  global floorplan pdn column_pitch bump_origin
  # VSS ACROSS THE PHY HALO
  # pdngen keeps the PHY grid apart from the core grid, which would leave the
  # PHY's VSS joined to the core only through the package. Each PHY VSS strap
  # is bridged on M9 to the core VSS straps in line with it north and south.
  set block [ord::get_db_block]
  set vss [$block findNet VSS]
  set vss_wire [lindex [$vss getSWires] 0]
  set m9 [[ord::get_db_tech] findLayer M9]
  set phy_box [[$block findInst u_phy] getBBox]

  set m9_straps {}
  foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend m9_straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }

  set bridges 0
  foreach strap $m9_straps {
    lassign $strap left right bottom top
    if {$bottom < [$phy_box yMin] || $top > [$phy_box yMax]} {
      continue
    }
    set below {}
    set above {}
    foreach other $m9_straps {
      lassign $other other_left other_right other_bottom other_top
      if {$other_left != $left || $other_right != $right} {
        continue
      }
      if {$other_top < $bottom && ($below eq "" || $other_top > $below)} {
        set below $other_top
      }
      if {$other_bottom > $top && ($above eq "" || $other_bottom < $above)} {
        set above $other_bottom
      }
    }
    if {$below ne ""} {
      odb::dbSBox_create $vss_wire $m9 $left $below $right $bottom STRIPE
      incr bridges
    }
    if {$above ne ""} {
      odb::dbSBox_create $vss_wire $m9 $left $top $right $above STRIPE
      incr bridges
    }
  }
  if {$bridges == 0} {
    error "no core VSS strap lines up with the PHY VSS straps"
  }
  puts "pdn: $bridges M9 bridges join the PHY VSS straps to the core mesh"

  # BUMPS
  # The core array alternates VDD and VSS and leaves out the PHY and its halo,
  # which get a denser VDD_PHY and VSS array of their own.
  set die [$block getDieArea]
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  set phy_left [um [$phy_box xMin]]
  set phy_bottom [um [$phy_box yMin]]
  set phy_right [um [$phy_box xMax]]
  set phy_top [um [$phy_box yMax]]
  set halo $floorplan(phy_halo)

  set reach [expr {$pdn(bump_pad) / 2}]
  set columns [expr {int(($die_width - $reach - $pdn(bump_edge) - $bump_origin) / $column_pitch) + 1}]

  set bumps {}
  set pitch $pdn(bump_pitch)
  set rows [expr {int($die_height / $pitch)}]
  set first_y [expr {($die_height - ($rows - 1) * $pitch) / 2}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$bump_origin + $column * $column_pitch}]
      set y [expr {$first_y + $row * $pitch}]
      if {$x - $reach < $phy_right + $halo && $y + $reach > $phy_bottom - $halo && $y - $reach < $phy_top + $halo} {
        continue
      }
      set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
      lappend bumps [list $net $x $y $pdn(bump_pad)]
    }
  }

  set phy_pitch $pdn(phy_bump_pitch)
  set phy_columns [expr {int(($phy_right - $phy_left) / $phy_pitch)}]
  set phy_rows [expr {int(($phy_top - $phy_bottom) / $phy_pitch)}]
  for {set column 0} {$column < $phy_columns} {incr column} {
    for {set row 0} {$row < $phy_rows} {incr row} {
      set x [expr {$phy_left + ($column + 0.5) * $phy_pitch}]
      set y [expr {$phy_bottom + ($row + 0.5) * $phy_pitch}]
      set net [expr {($column + $row) % 2 == 0 ? "VDD_PHY" : "VSS"}]
      lappend bumps [list $net $x $y $pdn(phy_bump_pad)]
    }
  }

  # BUMP PINS AND FEED POINTS
  # Under each pad, every M9 strap of the bump's net gets a supply pin and a
  # row of feed points along the whole overlap, where the pad's vias land.
  # Both are read back from the straps as built, so each lies on a wire of
  # its net.
  set sources {VDD {} VSS {} VDD_PHY {}}
  set counts {}
  foreach net {VDD VSS VDD_PHY} {
    set supply [$block findNet $net]
    set bterm [odb::dbBTerm_create $supply $net]
    $bterm setIoType INOUT
    $bterm setSigType [$supply getSigType]
    $bterm setSpecial
  }
  foreach bump $bumps {
    lassign $bump net x y pad
    set half [expr {$pad / 2}]
    set bterm [$block findBTerm $net]
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} {
          continue
        }
        set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {abs($centre - $x) > $half || [dbu $y] <= [$box yMin] || [dbu $y] >= [$box yMax]} {
          continue
        }
        set pin_bottom [expr {max([$box yMin], [dbu [expr {$y - $half}]])}]
        set pin_top [expr {min([$box yMax], [dbu [expr {$y + $half}]])}]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 [$box xMin] $pin_bottom [$box xMax] $pin_top
        $bpin setPlacementStatus FIRM
        set step $pdn(feed_step)
        for {set offset [expr {$step / 2 - $half}]} {$offset < $half} {set offset [expr {$offset + $step}]} {
          set point_y [expr {$y + $offset}]
          if {[dbu $point_y] > $pin_bottom && [dbu $point_y] < $pin_top} {
            lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
          }
        }
      }
    }
    if {[llength $points] == 0} {
      error [format "bump %s at (%.1f, %.1f) has no %s strap under it" $net $x $y $net]
    }
    dict lappend sources $net {*}$points
    dict incr counts $net
  }

  # The sign-off configuration includes the committed copy of the feed
  # points, so a floorplan that moves the bumps stops here until it is renewed.
  set written $::out/bumps.toml
  set stream [open $written w]
  puts $stream "# Generated by flow/sorell_cmm/pdn.tcl from the bump array of the floorplan, do not edit"
  puts $stream "\[power\]"
  dict for {net points} $sources {
    puts $stream "sources.$net = \["
    puts $stream "  [join $points ",\n  "],"
    puts $stream "\]"
  }
  close $stream
  puts "pdn: bumps $counts, feed points in $written"

  set committed $pdn(bump_file)
  set same 0
  if {[file exists $committed]} {
    set handle [open $committed]
    set old [read $handle]
    close $handle
    set handle [open $written]
    set same [expr {$old eq [read $handle]}]
    close $handle
  }
  if {!$same} {
    error "the bumps moved: copy $written to $committed and commit it with this floorplan"
  }
}
