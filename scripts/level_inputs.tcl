set slice_run [expr {[info exists ::env(SLICE_SIGNOFF)] ? $::env(SLICE_SIGNOFF) : "build/signoff/cmm_slice"}]
set top_run [expr {[info exists ::env(TOP_SIGNOFF)] ? $::env(TOP_SIGNOFF) : "build/signoff/sorell_cmm"}]
set slice_odb [expr {[info exists ::env(SLICE_ODB)] ? $::env(SLICE_ODB) : "build/cmm_slice/6_final.odb"}]
set top_odb [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/sorell_cmm/6_final.odb"}]

proc need_file {path what} {
  if {![file isfile $path]} {
    error "missing $what: $path"
  }
  return $path
}

# The netlist and SPEF of a sign-off run belong to the database that the run
# read, so a run older than the current database is refused.
proc check_current {run odb} {
  package require json
  need_file $odb "final database"
  set handle [open [need_file $run/report.json "sign-off report"]]
  set report [json::json2dict [read $handle]]
  close $handle
  if {![dict exists $report inputs $odb]} {
    error "$run/report.json does not record $odb among its inputs"
  }
  if {[dict get $report inputs $odb] ne [lindex [exec sha256sum $odb] 0]} {
    error "$run was run on an older $odb; run signoff again"
  }
}
