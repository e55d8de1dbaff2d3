# Design rules of a metal-only change, against its base layout
#
# The scratch route checks its own wires, but against other nets held as
# fixed or special wiring. The patched database is therefore checked again
# as a routed block (drt::check_drc) in the box of the change's wiring, and
# so is the base layout in the same box. A violation that only the patched
# database shows is new: it is written to METAL_DRC_OUTPUT, in the router's
# report format, and the step fails.
#
# METAL_DRC_BASE     database of the base layout
# METAL_DRC_PATCHED  database of the change, routed
# METAL_DRC_WIRING   DEF of the change's wiring (metal_wiring.def)
# METAL_DRC_OUTPUT   report of the new violations
# NUM_THREADS        threads of each check

set drc_script [file normalize [info script]]
set_thread_count $::env(NUM_THREADS)

# One check, in a session of its own
if {[info exists ::env(METAL_DRC_STEP)]} {
  read_db $::env(METAL_DRC_STEP)
  set block [ord::get_db_block]
  drt::check_drc -box $::env(METAL_DRC_BOX) -output_file $::env(METAL_DRC_REPORT) -marker_name change
  set category [$block findMarkerCategory change]
  if {$category eq "NULL"} {
    error "check_drc wrote no marker category"
  }
  puts "METAL_DRC markers: [$category getMarkerCount]"
  exit
}

foreach name {METAL_DRC_BASE METAL_DRC_PATCHED METAL_DRC_WIRING METAL_DRC_OUTPUT} {
  if {![info exists ::env($name)] || ($name ne "METAL_DRC_OUTPUT" && ![file readable $::env($name)])} {
    error "$name is not set or not readable"
  }
}

# Box of the change's wiring, widened by 1 um
set handle [open $::env(METAL_DRC_WIRING)]
set text [read $handle]
close $handle
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu]} {
  error "$::env(METAL_DRC_WIRING) has no UNITS line"
}
set nets_at [string first "\nNETS " $text]
if {$nets_at < 0} {
  error "$::env(METAL_DRC_WIRING) has no NETS section"
}
set xs {}
set ys {}
foreach {match x y} [regexp -all -inline {\( (-?\d+) (-?\d+) \)} [string range $text $nets_at end]] {
  lappend xs $x
  lappend ys $y
}
if {![llength $xs]} {
  error "$::env(METAL_DRC_WIRING) holds no wiring"
}
set margin $dbu
set box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts "Box of the change's wiring: [lmap value $box {format %.3f [expr {double($value) / $dbu}]}] um"

# Both checks side by side
set output_dir [file dirname [file normalize $::env(METAL_DRC_OUTPUT)]]
set started [clock seconds]
set jobs {}
foreach {side db} [list base $::env(METAL_DRC_BASE) patched $::env(METAL_DRC_PATCHED)] {
  set report($side) $output_dir/metal_drc_$side.rpt
  set log($side) $output_dir/metal_drc_$side.log
  file delete -force $report($side)
  # A child session takes its settings from the environment at its start
  set ::env(METAL_DRC_STEP) $db
  set ::env(METAL_DRC_BOX) $box
  set ::env(METAL_DRC_REPORT) $report($side)
  lappend jobs $side [open "|[info nameofexecutable] -no_init -exit -threads $::env(NUM_THREADS) $drc_script 2>@1" r]
}
unset ::env(METAL_DRC_STEP) ::env(METAL_DRC_BOX) ::env(METAL_DRC_REPORT)
foreach {side channel} $jobs {
  set output [read $channel]
  set handle [open $log($side) w]
  puts -nonewline $handle $output
  close $handle
  if {[catch {close $channel} message]} {
    puts [exec tail -n 20 $log($side)]
    error "the check of the $side layout failed, see $log($side)"
  }
  if {![regexp {METAL_DRC markers: (\d+)} [exec cat $log($side)] -> count($side)]} {
    error "the check of the $side layout gave no marker count, see $log($side)"
  }
}
puts "Checks: [expr {[clock seconds] - $started}] s"

# Violations of each, by type and box
proc read_violations {file} {
  set violations [dict create]
  if {![file exists $file]} {
    return [list 0 $violations]
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set entries [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = ([^\n]*)} $text]
  foreach {match type sources bbox} $entries {
    dict set violations "$type|[string trim $bbox]" [list $type [string trim $sources] [string trim $bbox]]
  }
  set listed [regexp -all {violation type:} $text]
  if {$listed != [llength $entries] / 4} {
    error "$file: $listed violations listed, [expr {[llength $entries] / 4}] parsed"
  }
  return [list $listed $violations]
}
foreach side {base patched} {
  lassign [read_violations $report($side)] listed found($side)
  if {$listed != $count($side)} {
    error "$report($side) lists $listed violations, the check counted $count($side) markers"
  }
}
set new {}
dict for {key violation} $found(patched) {
  if {![dict exists $found(base) $key]} {
    lappend new $violation
  }
}
set handle [open $::env(METAL_DRC_OUTPUT) w]
foreach violation $new {
  lassign $violation type sources bbox
  puts $handle "violation type: $type\n\tsrcs: $sources\n\tbbox = $bbox"
}
close $handle
puts "Design rules in the box: $count(base) markers in the base layout, $count(patched) in the patched, [llength $new] new"
foreach violation $new {
  lassign $violation type sources bbox
  puts "  new: $type, $sources, $bbox"
}
if {[llength $new]} {
  error "[llength $new] violations that the base layout does not have, see $::env(METAL_DRC_OUTPUT)"
}
