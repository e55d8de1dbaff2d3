# Metal-only change: route the nets of the change anew, hold every other wire

source [file join [file dirname [info script]] setup.tcl]

set metal_script [file normalize [info script]]
set scripts_dir [file normalize [file join [file dirname [info script]] .. scripts]]
set metal_dir [file normalize $::env(BUILD_DIR)]
set metal_layers M2-M4
if {[info exists ::env(METAL_LAYERS)]} {
  set metal_layers $::env(METAL_LAYERS)
}
set python python3
if {[info exists ::env(PYTHON)]} {
  set python $::env(PYTHON)
}
set_thread_count $::env(NUM_THREADS)

# Scratch session
# It reads the DEF in which every other net is held, near the change as
# FIXED wiring and elsewhere as special wiring, which the router neither
# moves nor rips up. Only the nets of the change are taken from its result.
if {[info exists ::env(METAL_STEP)] && $::env(METAL_STEP) eq "scratch"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
  read_def $metal_dir/metal_scratch.def

  set_routing_layers -signal $metal_layers
  global_route -allow_congestion \
    -congestion_report_file $metal_dir/metal_congestion.rpt \
    -verbose
  # A violation that the first passes leave is one against held wires,
  # which later passes cannot move, so the route stops early and the edit
  # tries other spares
  detailed_route \
    -output_drc $metal_dir/metal_route_drc.rpt \
    -droute_end_iter $::env(METAL_ROUTE_PASSES) \
    -verbose 1

  # A violation that names no net of the change lies between held wires,
  # which the router cannot move, so only those that name one count
  set violations [detailed_route_num_drvs]
  set change {}
  set handle [open $::env(METAL_NETS)]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> name]} {
      dict set change [string map {\\ {}} $name] 1
    }
  }
  close $handle
  set of_change 0
  if {$violations > 0} {
    set handle [open $metal_dir/metal_route_drc.rpt]
    foreach line [split [read $handle] \n] {
      if {![regexp {^\s*srcs:} $line]} continue
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        if {[dict exists $change [string map {\\ {}} $name]]} {
          incr of_change
          break
        }
      }
    }
    close $handle
  }
  puts "Detailed route: $violations violations, $of_change of them on nets of the change"
  write_def $metal_dir/metal_scratch_routed.def
  if {![design_is_routed -verbose]} {
    error "nets of the change are left open"
  }
  if {$of_change > 0} {
    error "detailed route left $of_change violations on nets of the change, see $metal_dir/metal_route_drc.rpt"
  }
  exit
}

# Patched database
read_db $::env(METAL_INPUT)
set block [ord::get_db_block]
set names {}
set handle [open $::env(METAL_NETS)]
foreach line [split [read $handle] \n] {
  # Names are taken as written, escapes and all, since odb keeps them so
  if {[regexp {^\s*([^#\s]\S*)} $line -> name]} {
    lappend names $name
  }
}
close $handle
if {![llength $names]} {
  error "$::env(METAL_NETS) names no net"
}

# Old wires of the change
set unrouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the change is not in $::env(METAL_INPUT)"
  }
  if {[$net isSpecial]} {
    error "net $name of the change is a special net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "Nets of the change: [llength $names], old wires removed from $unrouted"
write_def $metal_dir/metal_input.def

# Hold every other net
exec $python $scripts_dir/metal_def.py hold \
  --held fixed \
  --input $metal_dir/metal_input.def \
  --nets $::env(METAL_NETS) \
  --tech-lef $tech_lef \
  --output $metal_dir/metal_scratch.def >@ stdout 2>@ stderr

# Route
# The scratch session's log is kept apart, since the router's is long
set ::env(METAL_STEP) scratch
set scratch_log $metal_dir/metal_scratch.log
set started [clock seconds]
if {[catch {
  exec [info nameofexecutable] -no_init -exit -threads $::env(NUM_THREADS) $metal_script \
    > $scratch_log 2>@1
} message]} {
  puts [exec tail -n 20 $scratch_log]
  error "the scratch route failed, see $scratch_log"
}
unset ::env(METAL_STEP)
puts "Scratch route: [expr {[clock seconds] - $started}] s, log $scratch_log"
puts [exec grep -E {Detailed route:|DRT-0267.*peak} $scratch_log | tail -n 2]

# Splice
exec $python $scripts_dir/metal_def.py splice \
  --patched $metal_dir/metal_input.def \
  --routed $metal_dir/metal_scratch_routed.def \
  --scratch $metal_dir/metal_scratch.def \
  --nets $::env(METAL_NETS) \
  --output $metal_dir/metal_spliced.def \
  --fragment $metal_dir/metal_wiring.def >@ stdout 2>@ stderr

# New wires into the patched database
# The wiring is read into a database of its own and appended net by net, so
# the patched database keeps what a DEF does not carry (properties, groups,
# regions, dont_touch flags, non-default rules).
set wires_db [odb::dbDatabase_create]
odb::read_lef $wires_db $tech_lef
set wires_chip [odb::read_def [$wires_db getTech] $metal_dir/metal_wiring.def]
set appended 0
foreach routed_net [[$wires_chip getBlock] getNets] {
  set net [$block findNet [$routed_net getName]]
  if {$net eq "NULL" || [$routed_net getWire] eq "NULL"} {
    error "routed net [$routed_net getName] cannot be appended"
  }
  set wire [odb::dbWire_create $net]
  $wire append [$routed_net getWire]
  incr appended
}
if {$appended != [llength $names]} {
  error "$appended of the [llength $names] nets of the change were appended"
}

# Antennas of the new wires
set antenna_nets 0
foreach name $names {
  incr antenna_nets [check_antennas -net $name]
}
puts "Antenna check of the nets of the change: $antenna_nets violating"

# The database becomes metal_route.odb only once the checks below pass
write_db $metal_dir/metal_route_unchecked.odb
write_def $metal_dir/metal_route.def

# Layer and via numbering could differ between the two databases, so the
# database's own DEF must be the spliced one exactly
if {[catch {exec cmp $metal_dir/metal_route.def $metal_dir/metal_spliced.def} message]} {
  error "metal_route.def differs from the spliced DEF: $message"
}
puts "metal_route.def written, equal to the spliced DEF"
if {$antenna_nets > 0} {
  error "$antenna_nets nets of the change break the antenna rules"
}

# Design rules against the base layout. A new violation goes to the route's
# report, from which the next edit picks the spares to leave out.
set ::env(METAL_DRC_BASE) $::env(METAL_BASE)
set ::env(METAL_DRC_PATCHED) $metal_dir/metal_route_unchecked.odb
set ::env(METAL_DRC_WIRING) $metal_dir/metal_wiring.def
set ::env(METAL_DRC_OUTPUT) $metal_dir/metal_route_drc.rpt
if {[catch {
  exec [info nameofexecutable] -no_init -exit -threads $::env(NUM_THREADS) \
    [file join [file dirname $metal_script] metal_drc.tcl] > $metal_dir/metal_drc.log 2>@1
} message]} {
  puts [exec tail -n 20 $metal_dir/metal_drc.log]
  error "the design-rule check of the change failed, see $metal_dir/metal_drc.log"
}
puts [exec grep -E {^(Box|Checks|Design rules)} $metal_dir/metal_drc.log]
file rename -force $metal_dir/metal_route_unchecked.odb $metal_dir/metal_route.odb
puts "metal_route.odb written"
