# Timing ECO round on a routed database
#
# Two kinds of round share this script. A closure round (ECO_KIND=closure)
# mends the last hold and slew misses of revision 1 on its routed database,
# at revision 1's period, before fill. A timing round (the default) lifts
# revision 1's final layout to the ECO period under the ECO's rules.

source [file join [file dirname [info script]] setup.tcl]

set eco_script [file normalize [info script]]
set build_dir $::env(BUILD_DIR)
set sdc constraints/func.sdc
set round $::env(ECO_ROUND)
set eco_period $::env(ECO_PERIOD)
set eco_step round
if {[info exists ::env(ECO_STEP)]} {
  set eco_step $::env(ECO_STEP)
}
set eco_kind timing
if {[info exists ::env(ECO_KIND)]} {
  set eco_kind $::env(ECO_KIND)
}
if {$eco_kind ni {timing closure}} {
  error "ECO_KIND is $eco_kind, not timing or closure"
}
# Prefix of the round's reports and record
set tag [expr {$eco_kind eq "closure" ? "closure" : "eco$round"}]
set_thread_count $::env(NUM_THREADS)

set ::clock_tree_built 1
read_views
read_db $::env(ECO_INPUT)
set_parasitics_model
set block [ord::get_db_block]

proc is_standard_cell {master} {
  return [expr {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"}]
}

proc base_cell {name} {
  regsub {_ASAP7_75t_[A-Z]+$} $name {} base
  return $base
}

proc slvt_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_standard_cell $master] && [string match *_ASAP7_75t_SL [$master getName]]} {
      incr count
    }
  }
  return $count
}

proc report_round {label} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
  lappend lines "failing endpoints: [sta::endpoint_violation_count max] setup,\
    [sta::endpoint_violation_count min] hold"
  puts "$label, at $::core_clk_period ps"
  foreach line $lines {
    puts "  $line"
  }
  return $lines
}

# Extraction runs in a session of its own, since extract_parasitics rewrites
# the wires it reads: a database written after it held thousands of spacing
# and short violations that the input did not have.
proc run_extraction {odb spef} {
  set input $::env(ECO_INPUT)
  array set ::env [list ECO_STEP extract ECO_INPUT $odb ECO_SPEF $spef]
  exec [info nameofexecutable] -no_init -exit -threads $::env(NUM_THREADS) $::eco_script \
    >@ stdout 2>@ stderr
  set ::env(ECO_INPUT) $input
  unset ::env(ECO_STEP) ::env(ECO_SPEF)
}

# Hold repair by Vt
# An SLVT cell on a failing hold path goes back to LVT, which is slower,
# wherever setup keeps the metal-only reserve. Unlike a buffer this needs no new wire. Clock-tree
# cells are left alone, since the tree is frozen. Paths are read before any
# slack is asked for, which would free them.
proc slow_hold_paths {margin} {
  set swapped 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set names {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {[$inst liberty_cell] ne "NULL"} {
          lappend names [get_full_name $inst]
        }
      }
    }
    set changed 0
    foreach name [lsort -unique $names] {
      set cell [get_property [get_cells $name] ref_name]
      if {![string match *_ASAP7_75t_SL $cell]} continue
      set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
      if {[llength [get_property $outputs clocks]]} continue
      set setup [sta::worst_slack -max]
      replace_cell $name [regsub {_SL$} $cell _L]
      if {[sta::worst_slack -max] < min($::metal_reserve + 1.0, $setup)} {
        replace_cell $name $cell
        continue
      }
      incr changed
    }
    incr swapped $changed
    if {!$changed || [sta::worst_slack -min] >= $margin} break
  }
  puts "Hold repair by Vt: $swapped cells back to LVT"
}

source [file join [file dirname [info script]] clock_closure.tcl]

# New cells join no group. Those placed inside a lane's region join that lane,
# or legalization would have to move them out.
proc join_lane_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set box [lindex [$region getBoundaries] 0]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
      }
    }
  }
}

# Route and record
# The round's record is written before its detailed route, and the route's
# violations are added to it once the route has ended.
set record_file $build_dir/${tag}_changes.txt
set preroute_odb $build_dir/${tag}_preroute.odb
set access_file $build_dir/${tag}_access_pins.txt

proc puts_record {file line} {
  set handle [open $file a]
  puts $handle $line
  close $handle
}

proc write_record {file} {
  global round eco_period setup_moves standard_cells count kinds total_count share
  global slvt_after slvt_share timing_before changes
  set record [open $file w]
  puts $record "round $round"
  puts $record "input $::env(ECO_INPUT)"
  puts $record "period_ps $eco_period"
  puts $record "setup_moves $setup_moves"
  puts $record "standard_cells $standard_cells"
  puts $record "changed $count"
  dict for {kind number} $kinds {
    puts $record "$kind $number"
  }
  puts $record [format "total %d %.2f%%" $total_count $share]
  puts $record [format "slvt %d %.2f%%" $slvt_after $slvt_share]
  foreach line $timing_before {
    puts $record "before $line"
  }
  foreach name [lsort [dict keys $changes]] {
    puts $record "instance $name [join [dict get $changes $name]]"
  }
  close $record
}

# Returns 1 when the router ends. On DRT-1231 it adds the pins named in the
# router's log to the access file and returns 0; any other stop is an error.
proc route_or_stop {} {
  global build_dir tag access_file
  utl::teeStringBegin
  set status [catch {
    detailed_route \
      -output_drc $build_dir/${tag}_route_drc.rpt \
      -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {!$status} {
    return 1
  }
  if {![regexp {DRT-1231} $message]} {
    error "detailed route stopped: $message"
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {![llength $pins]} {
    error "detailed route stopped with DRT-1231 but its log names no pin: $message"
  }
  foreach {match pin} $pins {
    puts_record $access_file $pin
  }
  puts "Detailed route stopped on DRT-1231 at [join [lmap {match pin} $pins {set pin}] {, }];\
    the reroute step starts again from [file tail $::preroute_odb]"
  return 0
}

# Ends the round after a route that ran through: the record gets the
# violations and the database is written. A database with violations is kept
# for a look, but the round stops short of finish.
proc finish_route {} {
  global record_file build_dir tag
  set violations [detailed_route_num_drvs]
  puts "Detailed route: $violations violations"
  check_antennas
  if {![design_is_routed]} {
    error "unrouted nets remain after the ECO route"
  }
  puts_record $record_file "router_violations $violations"
  write_db $::env(ECO_OUTPUT)
  if {$violations > 0} {
    error "detailed route left $violations violations, see $build_dir/${tag}_route_drc.rpt"
  }
}

# Reroute step: the database before the round's detailed route, with the
# wires of every net on a pin that the router found without an access point
# destroyed, as 'signoff help closing' advises. Their global-route guides stay.
if {$eco_step eq "reroute"} {
  if {![file exists $access_file]} {
    error "the reroute step needs $access_file"
  }
  set handle [open $access_file]
  set pins [lsort -unique [split [string trim [read $handle]] \n]]
  close $handle
  set destroyed 0
  foreach pin $pins {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      regsub -all {\\} $inst_name {} inst_name
      set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
      error "the router named pin $pin, whose instance is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      error "the router named pin $pin, which its instance does not have"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "Wires destroyed: [$net getName] (at $pin)"
      incr destroyed
    }
  }
  if {!$destroyed} {
    error "the pins in $access_file have no wired net to free: $pins"
  }
  if {[route_or_stop]} {
    finish_route
  }
  exit
}

# Parasitics
# The platform's rules give one RC to both corners and hold no via
# resistance, so the cuts get the platform's values first, as sign-off does.
# A round takes sign-off's files when both are newer than its input.
if {$eco_step eq "extract"} {
  set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
  dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  set spef_files [list $::env(ECO_SPEF) $::env(ECO_SPEF)]
} else {
  set spef_files {}
  foreach key {ECO_SPEF_SLOW ECO_SPEF_FAST} {
    if {[info exists ::env($key)] && [file exists $::env($key)]
        && [file mtime $::env($key)] > [file mtime $::env(ECO_INPUT)]} {
      lappend spef_files $::env($key)
    }
  }
  if {[llength $spef_files] != 2} {
    set spef $build_dir/${tag}_input.spef
    run_extraction $::env(ECO_INPUT) $spef
    set spef_files [list $spef $spef]
  }
}
foreach corner {slow fast} file $spef_files {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef -corner $corner $file
}
sta::set_path_divider /
puts "Parasitics: [join [lsort -unique $spef_files] {, }]"

read_flow_sdc $sdc $eco_period
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# The functional SDC takes scan_in out of hold, since it is static there.
# In shift it is not, and the flow left two paths to a chain's first SI
# 12 to 15 ps short in run r07, so the round times them from an input delay
# of 0 at the mean arrival, as the shift SDC does.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]

# The SDC keeps revision 1's setup uncertainty (27.2 ps on core_clk, 54.3 ps
# on axi_clk) at the ECO period, where 3% would be less

if {$eco_step eq "extract"} {
  set lines [report_round "Timing of [file tail $::env(ECO_INPUT)]"]
  if {[info exists ::env(RESERVE_PERIOD)]} {
    read_flow_sdc $sdc $::env(RESERVE_PERIOD)
    set_propagated_clock [all_clocks]
    unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
    foreach line [report_round "Timing of [file tail $::env(ECO_INPUT)] at the reserve period"] {
      lappend lines "reserve $line"
    }
  }
  if {[info exists ::env(ECO_RECORD)]} {
    set record [open $::env(ECO_RECORD) a]
    foreach line $lines {
      puts $record "after $line"
    }
    close $record
  }
  exit
}

set timing_before [report_round "Before round $round"]

# Starting state
set before {}
foreach inst [$block getInsts] {
  if {![is_standard_cell [$inst getMaster]]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set slvt_before [slvt_count]

# Earlier rounds
# The 4% counts every instance touched since revision 1, once, over all
# rounds, against revision 1's standard cells as round 1 recorded them.
set standard_cells [dict size $before]
set earlier {}
set first_round [expr {$eco_kind eq "closure" ? 1 : $round}]
for {set previous 1} {$previous < $first_round} {incr previous} {
  set file $build_dir/eco${previous}_changes.txt
  if {![file exists $file]} {
    error "round $round needs the record of round $previous, $file"
  }
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^instance (\S+)} $line -> name]} {
      dict set earlier $name 1
    } elseif {$previous == 1 && [regexp {^standard_cells (\d+)} $line -> count]} {
      set standard_cells $count
    }
  }
  close $handle
}
set allowed [expr {int(floor(0.04 * $standard_cells))}]
if {$eco_kind eq "timing"} {
  puts "Standard cells of revision 1: $standard_cells, ECO allowance $allowed, used [dict size $earlier]"
}

remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Slew and capacitance (closure)
# The margin keeps the repaired pins clear of the limit on sign-off's own
# extraction, which the new wires will change a little.
if {$eco_kind eq "closure"} {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  repair_clock_slew 55.0
  delay_capture_clocks [expr {904.22 - 868.05}] [expr {$metal_reserve + 2.0}] 5.0
}

# Setup repair (timing round)
# Vt swaps go first, since a swap needs no new wire, and the other moves only
# where swaps fall short. Buffer removal, cloning and pin swaps are barred by
# the ECO's rules. A closure round repairs setup only where revision 1 misses
# its own period, and the hold repair below does not trade setup away.
# A later round exists because swaps and sizing fell short, so it may also
# buffer. In run r10, round 1 left one FFT path 2.8 ps short, all of its
# cells SLVT and its launch flop driving seven pins.
set setup_moves vt_swap,sizeup
if {$round > 1} {
  set setup_moves vt_swap,sizeup,buffer
}
if {[info exists ::env(ECO_SETUP_MOVES)] && $::env(ECO_SETUP_MOVES) ne ""} {
  set setup_moves $::env(ECO_SETUP_MOVES)
}
if {$eco_kind eq "closure"} {
  # Revision 1 must meet its own period on sign-off's extraction, with a
  # margin for the wires that the repair itself adds.
  # Only Vt swaps and sizing are used, since the parasitics are read from a
  # SPEF and a swapped pin or a new buffer is not on the net that the SPEF
  # describes, so its wire counts as zero. In run r17 a pin swap read 24 ps
  # better here and routed 9 ps worse, which took an FFT path from +6.4 to
  # -3.6 ps at the reserve period.
  set setup_moves vt_swap,sizeup
  if {[sta::worst_slack -max] < 5.0} {
    repair_timing -setup \
      -sequence $setup_moves \
      -setup_margin 5 \
      -skip_buffer_removal \
      -skip_pin_swap \
      -skip_gate_cloning \
      -verbose
  }

  # The base also keeps the reserve of a metal-only change at the ECO
  # period, so the SDC is read again at that period
  set reserve_target [expr {$metal_reserve + 2.0}]
  read_flow_sdc $sdc $::env(RESERVE_PERIOD)
  set_propagated_clock [all_clocks]
  unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
  report_round "Closure at the reserve period"
  if {[sta::worst_slack -max] < $reserve_target} {
    repair_timing -setup \
      -sequence $setup_moves \
      -setup_margin $reserve_target \
      -skip_buffer_removal \
      -skip_pin_swap \
      -skip_gate_cloning \
      -verbose
  }
} else {
  repair_timing -setup \
    -sequence vt_swap \
    -setup_margin [expr {$metal_reserve + 1.0}] \
    -skip_buffer_removal \
    -skip_pin_swap \
    -skip_gate_cloning \
    -verbose
}
if {$eco_kind eq "timing" && [sta::worst_slack -max] < $metal_reserve} {
  repair_timing -setup \
    -sequence $setup_moves \
    -setup_margin [expr {$metal_reserve + 1.0}] \
    -skip_buffer_removal \
    -skip_pin_swap \
    -skip_gate_cloning \
    -verbose
}

# Hold repair
# Both kinds aim over the metal-only reserve. Swaps keep every wire, and so
# sign-off's parasitics, so a timing round takes 1 ps over it. Buffers get
# new wires, so they go only where swaps fall short, with 2 ps more. A
# closure round has resized tree buffers and added skew buffers, whose clock
# wires are routed again, so it takes 2 ps throughout: in run r11 two SI
# pins read 1 ps or more on the estimate and -3.3 ps at FF once the round
# was routed.
set hold_target [expr {$metal_reserve + ($eco_kind eq "closure" ? 2.0 : 1.0)}]
slow_hold_paths $hold_target
if {[sta::worst_slack -min] < $hold_target} {
  repair_hold \
    -hold_margin [expr {$metal_reserve + 2.0}] \
    -skip_buffer_removal \
    -skip_pin_swap \
    -skip_gate_cloning \
    -verbose
}

# Hold misses that the repair leaves
# In run r27 both kinds of round ended with RSZ-0064 and 16 endpoints at
# -7.2 ps at FF, on paths from core_clk into the register file's gated
# copies (u_peak.candidate to u_regs.candidate) and from an input port.
# Each path left gets a delay cell right after its launch, on the one branch
# of the launch net that the path takes, so that only that launch's paths
# are slowed, where their setup slack leaves room.
proc delay_launch_branches {target round_tag} {
  global hold_cells dont_use_cells
  set cell HB1xp67_ASAP7_75t_L
  set setup_room 30.0
  set inserted 0
  unset_dont_use $hold_cells
  for {set pass 1} {$pass <= 3} {incr pass} {
    set ends [find_timing_paths -path_delay min -slack_max $target \
      -group_path_count 200 -endpoint_path_count 1]
    if {![llength $ends]} break
    set branches {}
    foreach end $ends {
      set path_pins [[$end path] pins]
      set load ""
      set launch ""
      foreach pin $path_pins {
        set port [$pin is_top_level_port]
        if {$port || [get_property $pin direction] eq "output" &&
            [regexp {^(DFF|SDF)} [get_property [$pin instance] ref_name]]} {
          set launch $pin
          break
        }
        set load $pin
      }
      if {$launch eq "" || $load eq ""} {
        puts "hold branch: no launch found for [get_full_name [$end pin]]"
        continue
      }
      dict set branches [get_full_name $load] [list $launch $load [$end slack]]
    }
    set placed 0
    dict for {name branch} $branches {
      lassign $branch launch load slack
      set setup 1e30
      foreach path [find_timing_paths -through $load -path_delay max -group_path_count 1] {
        set setup [expr {min($setup, [$path slack] * 1e12)}]
      }
      if {$setup < $setup_room} {
        puts [format "hold branch: left %s, %.1f ps of hold, setup %.1f ps" $name [expr {$slack * 1e12}] $setup]
        continue
      }
      # The load sits on the launch net, which a port's pin does not name
      set net [get_nets -of_objects $load]
      incr inserted
      insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins [list $load] \
        -buffer_name ${round_tag}_hold_branch_$inserted -net_name ${round_tag}_hold_branch_${inserted}_net
      incr placed
      puts [format "hold branch: pass %d, %s from %s, %.1f ps of hold, setup %.1f ps" \
        $pass $name [get_full_name $launch] [expr {$slack * 1e12}] $setup]
    }
    if {!$placed} break
  }
  set_dont_use $dont_use_cells
  puts "Hold branches: $inserted delay cells"
}

# A stop here leaves the misses to sign-off rather than losing the round
if {[catch {delay_launch_branches $hold_target $tag} message]} {
  set_dont_use $dont_use_cells
  puts "hold branches: stopped: $message"
}
report_round "After the hold branches"

# Changed instances
# A Vt swap keeps the footprint and pins, so the cell stays put.
set changes {}
set removed {}
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
    continue
  }
  set old [lindex $state 0]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  set kind [expr {[base_cell $old] eq [base_cell $new] ? "swapped" : "resized"}]
  dict set changes $name [list $kind $old $new]
}
if {[llength $removed]} {
  error "the repair removed [llength $removed] instances, such as [lindex $removed 0]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_standard_cell $master] && ![dict exists $before [$inst getName]]} {
    dict set changes [$inst getName] [list added - [$master getName]]
  }
}
set rewired [llength [lsearch -all -not -index 0 [dict values $changes] swapped]]
set swapped_only [expr {!$rewired && [dict size $changes] > 0}]

# Legalize only resized and new cells
if {$rewired} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $changes $name] || [lindex [dict get $changes $name] 0] eq "swapped"} {
      $inst setPlacementStatus LOCKED
    }
  }
  join_lane_regions
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [is_standard_cell [$inst getMaster]]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}

dict for {name state} $before {
  if {[dict exists $changes $name]} continue
  set inst [$block findInst $name]
  if {[lindex $state 1] ne [$inst getLocation] || [lindex $state 2] ne [$inst getOrient]} {
    set master [[$inst getMaster] getName]
    dict set changes $name [list moved $master $master]
  }
}

# Allowances
set total [dict merge $earlier $changes]
set count [dict size $changes]
set total_count [dict size $total]
set share [expr {100.0 * $total_count / $standard_cells}]
set kinds {}
foreach kind {swapped resized added moved} {
  dict set kinds $kind 0
}
dict for {name change} $changes {
  dict incr kinds [lindex $change 0]
}
set cells_now 0
foreach inst [$block getInsts] {
  incr cells_now [is_standard_cell [$inst getMaster]]
}
set slvt_after [slvt_count]
set slvt_share [expr {100.0 * $slvt_after / $cells_now}]
puts [format "ECO round %s: %d instances changed (%s), %d since revision 1 (%.2f%% of %d)" \
  $round $count [join [lmap {kind number} $kinds {list $kind $number}] {, }] $total_count $share $standard_cells]
puts [format "SLVT: %d of %d standard cells (%.2f%%), %d before the round" $slvt_after $cells_now $slvt_share $slvt_before]
if {$eco_kind eq "timing" && $total_count > $allowed} {
  error "the ECO has touched $total_count instances since revision 1, more than 4% ($allowed)"
}
if {$slvt_share > 25.0} {
  error "SLVT cells are [format %.2f $slvt_share]% of the standard cells, more than 25%"
}

# Rewire the nets of every changed cell
# The old wires of resized, new and moved cells end at the old pin places.
# Swapped cells keep their pins, but a round of swaps alone left 41 of their
# nets open at sign-off's LVS (run r08), so their nets are routed again too.
# The router keeps every other net's wires in its first passes.
set violations 0
if {$rewired || $swapped_only} {
  set touched {}
  dict for {name change} $changes {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Nets rerouted: [dict size $touched]"
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build_dir/${tag}_congestion.rpt

  # A stop of the router with DRT-1231 (a pin without an access point beside
  # a new cell, on a net that was not touched) is retried in a session of its
  # own from the database written here: in run r21 a second detailed_route in
  # the stopped router's session started from its partial wiring and left 240
  # violations.
  write_db $preroute_odb
  write_record $record_file
  if {![route_or_stop]} {
    exit
  }
  finish_route
} else {
  puts "No cell changed"
  write_record $record_file
  puts_record $record_file "router_violations 0"
  write_db $::env(ECO_OUTPUT)
}
