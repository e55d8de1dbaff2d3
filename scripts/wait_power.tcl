# Power of the final layout in each window of the power simulation, at TT

source [file join [file dirname [info script]] .. flow setup.tcl]

foreach name {WAIT_POWER_ODB WAIT_POWER_SPEF WAIT_POWER_PERIOD WAIT_POWER_WINDOWS WAIT_POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}

# Typical views: the kit's TT Liberty of both flavours, then the SRAMs', whose
# only view is typical. The cells come first, so that the session works in ps.
foreach lib [concat [cell_libs TT] $sram_libs] {
  read_liberty $lib
}
read_db $::env(WAIT_POWER_ODB)

set spef $::env(WAIT_POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
puts "INPUTS $::env(WAIT_POWER_ODB) $spef"

set ::core_clk_period $::env(WAIT_POWER_PERIOD)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
puts "CLOCKS [get_property [get_clocks core_clk] period] [get_property [get_clocks axi_clk] period]"

# Every instance with a Liberty cell, once
set cells {}
foreach inst [get_cells *] {
  if {[$inst liberty_cell] ne "NULL"} {
    lappend cells $inst
  }
}
puts "INSTANCES [llength $cells]"

set scene [sta::cmd_scene]
foreach {window saif} $::env(WAIT_POWER_WINDOWS) {
  read_saif -scope nsss_power_tb/dut $saif
  puts "WINDOW $window"
  report_activity_annotation -report_unannotated
  report_power -digits 6

  set table [open $::env(WAIT_POWER_OUT)/$window.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst $cells {
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] \
      {*}[sta::instance_power $inst $scene]] \t]
  }
  close $table
  puts "WROTE $window"
}
