# Checks of one revision's integration views, each read back by a tool that takes it

set check $::env(HANDOFF_CHECK)
set out [file normalize $::env(HANDOFF_DIR)]
set reports $out/reports
set top nsss

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc finish {} {
  puts "CHECK-SUMMARY $::check $::failures"
  exit [expr {$::failures > 0}]
}

# A view that is missing or empty fails before any tool reads it
proc view {name} {
  set path $::out/$name
  if {![file exists $path] || [file size $path] == 0} {
    puts "FAIL $name: missing or empty"
    puts "CHECK-SUMMARY $::check 1"
    exit 1
  }
  return $path
}

proc reference {name} {
  set path $::reports/$name
  if {![file exists $path]} {
    error "$path is missing, so $::check cannot compare the views with the database"
  }
  uplevel #0 [list source $path]
}

# Runs a script and returns what it reported, warnings included
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set report [sta::redirect_string_end]
  if {$failed} {
    error "$message\n$report"
  }
  return $report
}

proc warnings {report} {
  return [lsearch -all -inline -regexp [split $report "\n"] {^(\[WARNING|\[ERROR|Warning|Error)}]
}

# Liberty ports of the model cell, bit by bit
proc model_bits {cell} {
  set bits {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [get_property $port direction]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        dict set bits [[$members next] name] $direction
      }
      $members finish
    } else {
      dict set bits [$port name] $direction
    }
  }
  $ports finish
  return $bits
}

# Timing arcs of the model cell by the pin they end at, each as {role from}
proc model_arcs {cell} {
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    dict lappend arcs [[$arc_set to] name] [list [$arc_set role] [expr {$from eq "NULL" ? "" : [$from name]}]]
  }
  return $arcs
}

proc has_arc {arcs pin role {from ""}} {
  if {![dict exists $arcs $pin]} {
    return 0
  }
  foreach arc [dict get $arcs $pin] {
    lassign $arc arc_role arc_from
    if {$arc_role eq $role && ($from eq "" || $arc_from eq $from)} {
      return 1
    }
  }
  return 0
}

# One timing model: a clean read, a pin for every signal port, both clocks as
# clock pins with their insertion delay, and an arc for every port that the
# model's own session timed. Returns the model cell, or nothing.
proc check_model {name library path timed args} {
  global design top
  set report [capture {read_liberty {*}$args $path}]
  verdict $name/read [expr {![llength [warnings $report]]}] \
    [expr {[llength [warnings $report]] ? [join [lrange [warnings $report] 0 4] "; "] : "read_liberty clean"}]
  set cell [lindex [get_lib_cells -quiet $library/$top] 0]
  if {$cell eq ""} {
    verdict $name/cell 0 "$path has no cell $top in library $library"
    return
  }

  set signal_ports [dict filter $design(ports) script {port_name port} {expr {[lindex $port 1] eq "SIGNAL"}}]
  set bits [model_bits $cell]
  set wrong {}
  dict for {port_name port} $signal_ports {
    set direction [string tolower [lindex $port 0]]
    if {![dict exists $bits $port_name]} {
      lappend wrong "$port_name missing"
    } elseif {[dict get $bits $port_name] ne $direction} {
      lappend wrong "$port_name is [dict get $bits $port_name], not $direction"
    }
  }
  if {[dict size $bits] != [dict size $signal_ports]} {
    lappend wrong "[dict size $bits] pins for [dict size $signal_ports] signal ports"
  }
  verdict $name/pins [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 9] "; "] : "[dict size $bits] pins"}]

  set arcs [model_arcs $cell]
  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
  }
  set clocks_ok 1
  foreach clock {core_clk axi_clk} {
    set pin [lindex [get_lib_pins -quiet $library/$top/$clock] 0]
    if {$pin eq "" || ![get_property $pin is_clock] || ![has_arc $arcs $clock "max clock tree path"]} {
      set clocks_ok 0
    }
  }
  verdict $name/clocks $clocks_ok "core_clk and axi_clk are clock pins with their insertion delay"

  # Setup arcs end at the input, clock-to-output arcs at the output
  set ::timed_ports {}
  reference $timed
  set bare {}
  foreach port_name [dict keys $::timed_ports] {
    if {![dict exists $bits $port_name]} {
      lappend bare $port_name
      continue
    }
    set need [expr {[dict get $bits $port_name] eq "input" ? "setup" : "Reg Clk to Q"}]
    if {![has_arc $arcs $port_name $need]} {
      lappend bare $port_name
    }
  }
  verdict $name/arcs [expr {[dict size $::timed_ports] && ![llength $bare]}] \
    "[dict size $::timed_ports] timed ports, [llength $bare] without their arc [lrange $bare 0 9]; arcs by role: $roles"

  # Every output comes from a flip-flop, so no arc may start at a data input
  set through {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    if {$from eq "NULL" || [$from name] in {core_clk axi_clk}} {
      continue
    }
    set to [[$arc_set to] name]
    if {[dict exists $bits $to] && [dict get $bits $to] eq "output"} {
      lappend through "[$from name] to $to ([$arc_set role])"
    }
  }
  verdict $name/through [expr {![llength $through]}] \
    "[llength $through] arcs from an input to an output [lrange $through 0 9]"
  return $cell
}

# A top module with one instance of the model, linked
proc link_wrapper {cell file} {
  global top reports
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [$port name]
    set range ""
    if {[$port is_bus]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> index
        lappend indices $index
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend names $name
    lappend declarations "  [get_property $port direction] $range$name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish
  # Removed first, since in the self-test it is a hard link to the real one
  set wrapper $reports/$file
  file delete $wrapper
  set handle [open $wrapper w]
  puts $handle "// Written by scripts/check_handoff.tcl: one instance of the $top model"
  puts $handle "module ${top}_model_check ([join $names {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  $top u_$top ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design ${top}_model_check
}

reference design.tcl

# Abstract and functional timing models (OpenROAD)
# The abstract is read as a library macro against the kit's technology, and
# compared with the database's terminals.
if {$check eq "abstract"} {
  source [file join [file dirname [info script]] .. flow setup.tcl]
  set lef [view $top.lef]
  read_lef $tech_lef
  set report [capture {read_lef $lef}]
  verdict lef/read [expr {![llength [warnings $report]]}] \
    [expr {[llength [warnings $report]] ? [join [warnings $report] "; "] : "read_lef clean"}]
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    verdict lef/macro 0 "$lef defines no macro $top"
    finish
  }
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  lassign $design(die) x0 y0 x1 y1
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  verdict lef/size [expr {[$master getType] eq "BLOCK" && abs($width - ($x1 - $x0)) < 0.001
      && abs($height - ($y1 - $y0)) < 0.001}] \
    [format "%s %.3f x %.3f um, die %.3f x %.3f um" [$master getType] $width $height [expr {$x1 - $x0}] [expr {$y1 - $y0}]]

  # Pins: same names, directions, use and layers as the database's terminals
  set wrong {}
  set signal 0
  set supplies {}
  dict for {name port} $design(ports) {
    lassign $port io use layers
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend wrong "$name missing"
      continue
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [[$box getTechLayer] getName]
      }
    }
    if {[$mterm getIoType] ne $io || [$mterm getSigType] ne $use} {
      lappend wrong "$name is [$mterm getIoType] [$mterm getSigType], not $io $use"
    } elseif {![llength $shapes] || [lsort -unique $shapes] ne [lsort -unique $layers]} {
      lappend wrong "$name has shapes on {[lsort -unique $shapes]}, not {[lsort -unique $layers]}"
    } elseif {$use in {POWER GROUND} && [llength $shapes] != [llength $layers]} {
      lappend wrong "$name has [llength $shapes] shapes, the database [llength $layers]"
    }
    if {$use eq "SIGNAL"} {
      incr signal
    } else {
      dict set supplies $name $shapes
    }
  }
  set extra [expr {[llength [$master getMTerms]] - [dict size $design(ports)]}]
  if {$extra} {
    lappend wrong "$extra pins more than the database's terminals"
  }
  verdict lef/pins [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 9] "; "] : "$signal signal pins, VDD and VSS as in the database"}]

  foreach name {VDD VSS} {
    set shapes [expr {[dict exists $supplies $name] ? [dict get $supplies $name] : {}}]
    verdict lef/supply/$name [expr {[llength $shapes] && [lsort -unique $shapes] eq "M7"}] \
      "[llength $shapes] shapes on {[lsort -unique $shapes]}"
  }

  # Obstructions cover M1 to M7 and leave M8 and M9 to the top
  set covered {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
      dict set covered [$layer getName] [$layer getRoutingLevel]
    }
  }
  set missing {}
  foreach level {1 2 3 4 5 6 7} {
    if {"M$level" ni [dict keys $covered]} {
      lappend missing M$level
    }
  }
  set above [dict keys [dict filter $covered script {name level} {expr {$level > 7}}]]
  verdict lef/obstructions [expr {![llength $missing] && ![llength $above]}] \
    "routing layers [lsort [dict keys $covered]], missing {$missing}, above M7 {$above}"

  # Timing models
  foreach corner {SS FF} {
    check_model lib/$corner ${top}_$corner [view ${top}_$corner.lib] model_${top}_$corner.tcl
  }
  finish
}

# Both models as the two corners of one instance (OpenSTA)
# The fast model must be faster from clock to output on every output. A fast
# model written in a session that also held the slow corner has the slow
# clock-to-output.
if {$check eq "models"} {
  set period $::env(HANDOFF_PERIOD)
  define_corners SS FF
  foreach corner {SS FF} {
    read_liberty -corner $corner [view ${top}_$corner.lib]
  }
  set cell [lindex [get_lib_cells ${top}_SS/$top] 0]

  link_wrapper $cell model_wrapper.v

  # Propagated, as at the top. With ideal clocks OpenSTA takes the model's
  # insertion delay out of its clock-to-output arcs, and at the second corner it
  # takes out the first corner's.
  create_clock -name core_clk -period $period [get_ports core_clk]
  create_clock -name axi_clk -period [expr {2 * $period}] [get_ports axi_clk]
  set_propagated_clock [all_clocks]
  set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(core_clk|axi_clk)$}]
  set_input_delay 0 -clock core_clk [get_ports $data_inputs]
  set_output_delay 0 -clock core_clk [all_outputs]

  set slower {}
  set compared 0
  foreach port [all_outputs] {
    set arrivals {}
    foreach corner {SS FF} {
      set ends [find_timing_paths -to $port -scenes $corner -path_delay max]
      if {[llength $ends]} {
        dict set arrivals $corner [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
      }
    }
    if {[dict size $arrivals] != 2} continue
    incr compared
    if {[dict get $arrivals FF] >= [dict get $arrivals SS]} {
      lappend slower [format "%s %.1f ps at FF, %.1f ps at SS" [get_full_name $port] \
        [dict get $arrivals FF] [dict get $arrivals SS]]
    }
  }
  verdict models/corners [expr {$compared && ![llength $slower]}] \
    "$compared outputs with a clock-to-output arc at both corners, [llength $slower] not faster at FF [lrange $slower 0 4]"
  finish
}

# Shift-mode models (OpenSTA)
# Each corner's model is checked as the functional ones are. Every scan_in
# must have setup and hold arcs and every scan_out a clock-to-output arc at the
# clock of its chain in the hand-off shift SDC, and scan_en setup and hold arcs
# at both clocks. Both models are then timed as the corners of one instance
# under that SDC, and each port that the model's session timed must show the
# netlist's slack there.
if {$check eq "shift_models"} {
  set sdc [view ${top}_shift.sdc]
  set handle [open $sdc]
  set lines [split [string trimright [string map {"\\\n" ""} [read $handle]] "\n"] "\n"]
  close $handle

  # Clock of each port, and the ports whose delay ignores the clock latency
  set port_clocks {}
  set latency_free {}
  foreach line $lines {
    if {[regexp {^set_(?:input|output)_delay .* -clock \[get_clocks \{(\w+)\}\].* \[get_ports \{([^{}]+)\}\]$} \
        $line -> clock name]} {
      dict set port_clocks $name $clock
    }
    if {[regexp {^set_max_delay .*-ignore_clock_latency} $line]} {
      foreach {match name} [regexp -all -inline {get_ports \{([^{}]+)\}} $line] {
        lappend latency_free $name
      }
    }
  }

  define_corners SS FF
  set cells {}
  foreach corner {SS FF} {
    set library ${top}_shift_$corner
    set cell [check_model lib/shift_$corner $library [view $library.lib] model_$library.tcl -corner $corner]
    if {$cell eq ""} continue
    dict set cells $corner $cell

    set arcs [model_arcs $cell]
    set scan_ports [lsearch -all -inline -regexp [dict keys $design(ports)] {^scan_(in|out)\[}]
    set bare {}
    foreach name $scan_ports {
      if {![dict exists $port_clocks $name]} {
        lappend bare "$name has no delay in $sdc"
        continue
      }
      set clock [dict get $port_clocks $name]
      set need [expr {[string match scan_in* $name] ? {setup hold} : {{Reg Clk to Q}}}]
      foreach role $need {
        if {![has_arc $arcs $name $role $clock]} {
          lappend bare "$name $role at $clock"
        }
      }
    }
    foreach clock {core_clk axi_clk} {
      foreach role {setup hold} {
        if {![has_arc $arcs scan_en $role $clock]} {
          lappend bare "scan_en $role at $clock"
        }
      }
    }
    verdict lib/shift_$corner/scan [expr {[llength $scan_ports] && ![llength $bare]}] \
      "[llength $scan_ports] scan ports and scan_en, [llength $bare] arcs missing [lrange $bare 0 9]"
  }
  if {[dict size $cells] != 2} {
    finish
  }

  # The hand-off SDC without what the models were written without: the port
  # drivers and the derates
  link_wrapper [dict get $cells SS] shift_wrapper.v
  set wrapper_sdc $reports/shift_wrapper.sdc
  file delete $wrapper_sdc
  set handle [open $wrapper_sdc w]
  puts $handle "# Written by scripts/check_handoff.tcl: $sdc for one instance of the $top model"
  puts $handle [join [lsearch -all -inline -not -regexp $lines {^(current_design|set_driving_cell|set_timing_derate) }] "\n"]
  close $handle
  set report [capture {read_sdc $wrapper_sdc}]
  verdict shift/sdc [expr {![llength [warnings $report]]}] \
    [expr {[llength [warnings $report]] ? [join [lrange [warnings $report] 0 4] "; "] : "read_sdc clean"}]

  # An input's slacks must agree to rounding. The model looks an output's
  # clock-to-output up at a lumped load, so its setup slack may read lower by
  # up to output_margin. That clock-to-output is the late one, so an output's
  # hold slack is only required to exist. The model counts the clock latency
  # into the arcs of a port whose delay ignores it (the resets), so those ports
  # too are only required to be timed.
  set output_margin 3.0
  foreach corner {SS FF} {
    set ::timed_ports {}
    reference model_${top}_shift_$corner.tcl
    set wrong {}
    set compared 0
    set largest {input 0.0 output 0.0}
    dict for {name slacks} $::timed_ports {
      set port [get_ports $name]
      set side [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
      foreach path_delay {max min} netlist $slacks {
        set model INF
        foreach end [find_timing_paths [expr {$side eq "input" ? "-from" : "-to"}] $port \
            -path_delay $path_delay -scenes $corner] {
          set slack [get_property $end slack]
          if {$model eq "INF" || $slack < $model} {
            set model $slack
          }
        }
        if {($model eq "INF") != ($netlist eq "INF")} {
          lappend wrong "$name $path_delay $model, netlist $netlist"
          continue
        }
        if {$netlist eq "INF" || $name in $latency_free || ($side eq "output" && $path_delay eq "min")} continue
        incr compared
        set difference [expr {$model - $netlist}]
        dict set largest $side [expr {max([dict get $largest $side], abs($difference))}]
        set low [expr {$side eq "input" ? -0.5 : -$output_margin}]
        if {$difference < $low || $difference > 0.5} {
          lappend wrong [format "%s %s %.1f ps, netlist %.1f ps" $name $path_delay $model $netlist]
        }
      }
    }
    verdict shift/$corner/slack [expr {$compared && ![llength $wrong]}] \
      [format "%d ports timed, %d slacks compared, largest difference %.1f ps at an input and %.1f ps at an output; %s" \
        [dict size $::timed_ports] $compared [dict get $largest input] [dict get $largest output] \
        [join [lrange $wrong 0 4] "; "]]
  }
  finish
}

# Netlists with every cell (OpenROAD)
# Linked against the kit's LEF, with the same instances and cells as the
# database. The LVS netlist must also tie every cell's supply pins to VDD and VSS.
if {$check in {netlist lvs}} {
  source [file join [file dirname [info script]] .. flow setup.tcl]
  set netlist [view [expr {$check eq "netlist" ? "${top}_all_cells.v" : "${top}_lvs.v"}]]
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $top
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] 1
  }
  set instances [llength [$block getInsts]]
  verdict $check/instances [expr {$instances == $design(instances)
      && [lsort [dict keys $masters]] eq [lsort $design(masters)]}] \
    "$instances instances of [dict size $masters] cells, the database $design(instances) of [llength $design(masters)]"

  if {$check eq "lvs"} {
    set wrong 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        set use [[$iterm getMTerm] getSigType]
        if {$use ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$use eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
          incr wrong
        }
      }
    }
    set supplies [expr {[$block findBTerm VDD] ne "NULL" && [$block findBTerm VSS] ne "NULL"}]
    verdict lvs/supplies [expr {$supplies && !$wrong}] \
      "VDD and VSS ports [expr {$supplies ? "present" : "missing"}], $wrong supply pins not on their net"
  }
  finish
}

# Functional netlist, parasitics and SDC (OpenSTA)
# The netlist links to the kit's Liberty, every SPEF annotates every net that
# has a load, and the SDC reads without a warning. check_setup must report what
# it reports on the committed SDC, and the slack at every port must be that of
# the committed SDC to within the distance of the reference register's arrival
# from the mean.
if {$check eq "timing"} {
  source [file join [file dirname [info script]] .. flow setup.tcl]
  set mode $::env(HANDOFF_MODE)
  foreach lib [concat [cell_libs SS] $sram_libs] {
    read_liberty $lib
  }

  set netlist [view $top.v]
  set report [capture {
    read_verilog $netlist
    link_design $top
  }]
  set instances [llength [get_cells *]]
  verdict netlist/link [expr {![llength [warnings $report]] && $instances == $design(logical_instances)}] \
    "$instances instances, the database $design(logical_instances) without physical-only cells; [join [lrange [warnings $report] 0 4] {; }]"

  # Parasitics: the one used for timing is SS, the other corners are counted only
  set corners [expr {$mode eq "func" ? {FF TT SS} : {SS}}]
  set drivers [expr {[llength [get_pins -hierarchical -filter "direction == output" *]] + [llength [all_inputs]]}]
  foreach corner $corners {
    set spef [view ${top}_$corner.spef]
    set name [expr {$corner eq "SS" ? {} : [list -name $corner]}]
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    set report [capture {read_spef {*}$name $spef}]
    sta::set_path_divider /
    set nets [exec grep -c {^\*D_NET} $spef]
    set annotation [capture {report_parasitic_annotation {*}$name -report_unannotated}]
    set listed {full {} partial {}}
    set counts {}
    set section ""
    foreach line [split [string trimright $annotation "\n"] "\n"] {
      if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partly]} {
        set section [expr {$partly eq "" ? "full" : "partial"}]
        dict set counts $section $count
      } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> pin]} {
        dict lappend listed $section $pin
      } else {
        error "report_parasitic_annotation: a line this check does not know: $line"
      }
    }
    foreach section {full partial} {
      if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $listed $section]]} {
        error "report_parasitic_annotation: the $section count does not match the drivers it lists"
      }
    }
    set unannotated [dict get $listed full]
    set partial [dict get $counts partial]
    # A driver without parasitics is allowed only where nothing is loaded
    set loaded {}
    foreach name_of_pin $unannotated {
      set object [get_pins -quiet $name_of_pin]
      if {$object ne ""} {
        set net [get_nets -quiet -of_objects $object]
      } elseif {[get_ports -quiet $name_of_pin] ne ""} {
        set net [get_nets -quiet $name_of_pin]
      } else {
        error "report_parasitic_annotation names $name_of_pin, which is neither a pin nor a port"
      }
      if {$net eq ""} continue
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend loaded $name_of_pin
      }
    }
    set annotated [expr {$drivers - [llength $unannotated]}]
    verdict spef/$corner [expr {![llength [warnings $report]] && $annotated > 0 && $annotated == $nets
        && !$partial && ![llength $loaded]}] \
      "$annotated of $drivers driven nets annotated, $nets nets in the file, $partial partly annotated;\
       [llength $unannotated] drivers without parasitics, [llength $loaded] of them loaded [lrange $loaded 0 4];\
       [join [lrange [warnings $report] 0 4] {; }]"
  }

  set sdc [view ${top}_$mode.sdc]
  set report [capture {read_sdc $sdc}]
  verdict sdc/$mode/read [expr {![llength [warnings $report]]}] \
    [expr {[llength [warnings $report]] ? [join [lrange [warnings $report] 0 4] "; "] : "read_sdc clean"}]
  set first [gets [set handle [open $sdc]]]
  close $handle
  verdict sdc/$mode/header [string match "# Written by flow/handoff.tcl*" $first] $first

  reference ${mode}_reference.tcl
  set setup_report [capture {check_setup -verbose}]
  set setup_lines [lsort [lsearch -all -inline [split $setup_report "\n"] Warning*]]
  verdict sdc/$mode/check_setup [expr {$setup_lines eq $reference(check_setup)}] \
    "view {[join $setup_lines {; }]}, committed SDC {[join $reference(check_setup) {; }]}"

  set moved {}
  set largest 0.0
  set compared 0
  dict for {port slacks} $reference(slacks) {
    foreach property {slack_max slack_min} committed $slacks {
      set slack [get_property [get_ports $port] $property]
      if {($slack eq "INF") != ($committed eq "INF")} {
        lappend moved "$port $property $slack, committed $committed"
        continue
      }
      if {$slack eq "INF"} continue
      incr compared
      set shift [expr {abs($slack - $committed)}]
      set largest [expr {max($largest, $shift)}]
      if {$shift > $reference(tolerance)} {
        lappend moved [format "%s %s %.1f ps, committed %.1f ps" $port $property $slack $committed]
      }
    }
  }
  verdict sdc/$mode/slack [expr {$compared && ![llength $moved]}] \
    [format "%d port slacks, largest shift %.1f ps, allowed %.1f ps; %s" $compared $largest \
      $reference(tolerance) [join [lrange $moved 0 4] "; "]]
  finish
}

error "HANDOFF_CHECK is $check, not abstract, models, shift_models, netlist, lvs or timing"
