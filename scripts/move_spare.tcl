# Copy of a database with one spare damaged (SPARES_DAMAGE): the first listed
# spare gate moved east by one site (move), or the first spare flip-flop on a
# gated branch put on its clock port's net (clock)

set damage [expr {[info exists ::env(SPARES_DAMAGE)] ? $::env(SPARES_DAMAGE) : "move"}]
set handle [open $::env(SPARES_LIST)]
set lines [lrange [split [read $handle] \n] 1 end]
close $handle

read_db $::env(SPARES_INPUT)
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set name ""
foreach line $lines {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 8} continue
  lassign $fields spare master x y orient cluster domain branch
  set flop [string match SDF* $master]
  if {($damage eq "move" && !$flop) || ($damage eq "clock" && $flop && $branch ne "ungated")} {
    set name $spare
    break
  }
}
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  error "no listed spare for the damage $damage found in $::env(SPARES_INPUT)"
}

if {$damage eq "move"} {
  # odb moves no fixed instance
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site_width}] $y
  $inst setPlacementStatus $status
  write_db $::env(SPARES_OUTPUT)
  puts "Moved $name by one site, [expr {$site_width / double([$block getDbUnitsPerMicron])}] um east"
} else {
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [[$block findBTerm $domain] getNet]
  write_db $::env(SPARES_OUTPUT)
  puts "Reclocked $name from $branch to the net of $domain"
}
