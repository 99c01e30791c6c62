set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set halo $floorplan(macro_halo)

# SRAMS BY ROLE
set map_rams {}
set path_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 { lappend map_rams $inst }
    fakeram_256x128 { lappend path_rams $inst }
  }
}
if {[llength $map_rams] != 16 || [llength $path_rams] != 1} {
  error "expected 16 map SRAMs and one path table, found [llength $map_rams] and [llength $path_rams]"
}
set map_master [[lindex $map_rams 0] getMaster]
set path_master [[lindex $path_rams 0] getMaster]
set ram_width [um [$map_master getWidth]]
set map_height [um [$map_master getHeight]]
set path_height [um [$path_master getHeight]]

# COLUMNS
# West to east: copy A set 0, copy A set 1, path table, copy B set 1, copy B
# set 0. SRAM pins lie on the west edge of the master, so MY turns them east.
# Each copy's two columns face one channel, and the path table faces its own.
set spare [expr {$core_right - $core_left - 5 * $ram_width - $floorplan(path_channel) - 2 * $halo}]
set channel [expr {$spare / 2.0}]
if {$channel < $floorplan(map_channel)} {
  error [format "map channels would be %.2f um, narrower than %.2f um" $channel $floorplan(map_channel)]
}
set a0 $core_left
set a1 [expr {$a0 + $ram_width + $channel}]
set path_x [expr {$a1 + $ram_width + $floorplan(path_channel)}]
set b1 [expr {$path_x + $ram_width + 2 * $halo}]
set b0 [expr {$core_right - $ram_width}]
set columns [dict create a,0 [list $a0 MY] a,1 [list $a1 R0] b,1 [list $b1 MY] b,0 [list $b0 R0]]

# MAP SRAMS
# Bank 0 of each column sits against the north edge. SRAM pins land on M4
# tracks only when the origin is on the 48 nm grid, so the column top is
# rounded down to it. Stacked macros keep a gap, because the lowest pin of
# each macro lies 48 nm above its edge and a wire to it breaks M4 spacing to
# the obstruction of the macro below.
set top [expr {0.048 * floor($core_top / 0.048)}]
set stack [expr {$map_height + $floorplan(stack_gap)}]
foreach inst $map_rams {
  set name [$inst getName]
  if {![regexp $floorplan(map_copy) $name -> copy] || ![regexp $floorplan(map_set) $name -> set]
      || ![regexp $floorplan(map_bank) $name -> bank]} {
    error "map SRAM $name does not name its copy, set and bank"
  }
  lassign [dict get $columns $copy,$set] x orientation
  set y [expr {$top - $map_height - $bank * $stack}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# PATH TABLE
set path_ram [lindex $path_rams 0]
place_macro -macro_name [$path_ram getName] -location [list $path_x [expr {$top - $path_height}]] -orientation R0 -exact

foreach inst [concat $map_rams $path_rams] {
  $inst setPlacementStatus FIRM
}

# CHANNEL DENSITY
# The map channels hold the read capture registers and set muxes now and the
# SRAM hold buffers after the tree, so the placer may fill them only partly.
set band_bottom [expr {$top - $map_height - 3 * $stack}]
foreach left [list [expr {$a0 + $ram_width + $halo}] [expr {$b1 + $ram_width + $halo}]] {
  create_blockage -region [list $left $band_bottom [expr {$left + $channel - 2 * $halo}] $core_top] \
    -max_density [expr {round(100 * $floorplan(channel_density))}]
}

# PINS
# Every port sits on the south (spine) edge. Groups run west to east in the
# order of the data flow: maps and candidates in, clock and reset at the
# middle, results and status out towards the sorter, and scan at both ends.
set pin_groups {
  {scan_en scan_in*}
  {map_valid map_sof map_data* map_lane_off}
  {cand_valid cand_kind* cand_data*}
  {clk rst_n}
  {res_valid res_data*}
  {stat_*}
  {scan_out*}
}
set ordered {}
set groups {}
foreach patterns $pin_groups {
  set group {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [lsearch -exact $ordered [$bterm getName]] < 0} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} { error "no port matches $pattern" }
    foreach name [lsort -dictionary $found] {
      lappend group $name
      lappend ordered $name
    }
  }
  lappend groups $group
}
if {[llength $ordered] != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - [llength $ordered]}] ports belong to no pin group"
}

# Pins stand on M5 tracks clear of the M5 straps and two tracks apart at
# least. Leftover tracks widen the spacing evenly, with a gap between groups.
set pitch 0.048
set strap_pitch [expr {$pdn(m5_pitch) / 2.0}]
set free {}
for {set track [expr {int(ceil(($core_left + 1.0) / $pitch))}]} {$track * $pitch < $core_right - 1.0} {incr track} {
  set x [expr {$track * $pitch + 0.012}]
  set phase [expr {fmod($x - $core_left - $pdn(m5_offset) + $strap_pitch, $strap_pitch)}]
  if {$phase > $pdn(m5_width) + 0.06 && $phase < $strap_pitch - 0.06} {
    lappend free $x
  }
}
set slots [expr {[llength $ordered] + 4 * ([llength $groups] - 1)}]
set step [expr {[llength $free] / $slots}]
if {$step < 2} {
  error "the south edge has [llength $free] free M5 tracks for $slots pin slots"
}
set slot 0
foreach group $groups {
  foreach name $group {
    place_pin -pin_name $name -layer $floorplan(pin_layer) \
      -location [list [lindex $free [expr {$slot * $step}]] 0] -pin_size {0.024 0.384} -force_to_die_boundary
    incr slot
  }
  incr slot 4
}
