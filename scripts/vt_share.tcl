set limit_pct 35.0
set slice_odb [expr {[info exists ::env(SLICE_ODB)] ? $::env(SLICE_ODB) : "build/cmm_slice/6_final.odb"}]
set top_odb [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/sorell_cmm/6_final.odb"}]
set levels [expr {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "" ? $::env(LEVEL) : "cmm_slice sorell_cmm"}]
set failures {}

# Standard cells by threshold flavour, from the cell name suffix. Taps,
# fillers and decaps carry no logic and are left out.
proc count_flavours {odb} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set block [[$db getChip] getBlock]
  set counts [dict create RVT 0 LVT 0 SLVT 0 cells 0 slices 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "cmm_slice"} {
      dict incr counts slices
    }
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> suffix]} {
      error "$odb: no threshold flavour in the cell name [$master getName]"
    }
    dict incr counts [dict get {R RVT L LVT SL SLVT} $suffix]
    dict incr counts cells
  }
  odb::dbDatabase_destroy $db
  return $counts
}

proc share {counts} {
  expr {[dict get $counts cells] ? 100.0 * [dict get $counts SLVT] / [dict get $counts cells] : 0.0}
}

# LEVELS
set rows {}
foreach {level odb} [list cmm_slice $slice_odb sorell_cmm $top_odb] {
  if {$level ni $levels} continue
  puts "$level: $odb"
  if {![file isfile $odb]} {
    lappend failures "$level: missing final database $odb"
    continue
  }
  if {[catch {count_flavours $odb} counts]} {
    lappend failures "$level: $counts"
    continue
  }
  if {[dict get $counts cells] == 0} {
    lappend failures "$level: no standard cells in $odb"
    continue
  }
  dict set found $level $counts
  lappend rows [list $level [dict get $counts cells] [dict get $counts RVT] [dict get $counts LVT] \
    [dict get $counts SLVT] [format %.1f [share $counts]]]
  if {[share $counts] > $limit_pct} {
    lappend failures "$level: SLVT on [format %.1f [share $counts]]% of cells, limit $limit_pct%"
  }
}

# FLAT TOTAL
# Every slice instance has the same layout, so the slice counts are scaled by
# the number of instances in the top database. LEVEL=cmm_slice counts the
# slice alone and leaves the total out.
if {$levels eq "cmm_slice"} {
  puts "flat total not counted: LEVEL=cmm_slice"
} elseif {$levels ne "cmm_slice sorell_cmm"} {
  lappend failures "LEVEL must be cmm_slice or empty, not '$levels'"
} elseif {[info exists found] && [dict exists $found cmm_slice] && [dict exists $found sorell_cmm]} {
  set copies [dict get $found sorell_cmm slices]
  if {$copies != 8} {
    lappend failures "sorell_cmm: $copies cmm_slice instances, expected 8"
  }
  set total [dict create]
  foreach key {cells RVT LVT SLVT} {
    dict set total $key [expr {[dict get $found sorell_cmm $key] + $copies * [dict get $found cmm_slice $key]}]
  }
  lappend rows [list "flat ($copies slices)" [dict get $total cells] [dict get $total RVT] [dict get $total LVT] \
    [dict get $total SLVT] [format %.1f [share $total]]]
  if {[share $total] > $limit_pct} {
    lappend failures "flat: SLVT on [format %.1f [share $total]]% of cells, limit $limit_pct%"
  }
} else {
  lappend failures "flat: not counted, since a level is missing"
}

# SUMMARY
set format "%-18s %8s %8s %8s %8s %8s"
puts [format $format level cells RVT LVT SLVT "SLVT %"]
foreach row $rows {
  puts [format $format {*}$row]
}
foreach failure $failures {
  puts "  $failure"
}
puts [expr {[llength $failures] ? "VT SHARE FAIL" : "VT SHARE PASS"}]
exit [expr {[llength $failures] ? 1 : 0}]
