# Hold at FF between the ungated clock branch and the gated ones

source [file join [file dirname [info script]] .. flow setup.tcl]

set modes [dict create func constraints/func.sdc shift constraints/shift.sdc]
set classes {ungated-gated gated-ungated gated-irq}

proc fail {message} {
  puts "FAIL branch_hold: $message"
  exit 1
}

set reserve 5.0
if {[info exists ::env(BRANCH_HOLD_RESERVE)]} {
  set reserve $::env(BRANCH_HOLD_RESERVE)
}
if {![string is double -strict $reserve]} {
  fail "the reserve '$reserve' is not a number"
}

# Driver: one session for each mode, with its lines passed on and its
# figures collected
if {![info exists ::env(BRANCH_HOLD_MODE)]} {
  set started [clock milliseconds]
  set threads [sta::thread_count]
  set figures {}
  set problems {}
  foreach mode [dict keys $modes] {
    set ::env(BRANCH_HOLD_MODE) $mode
    set session [open "|[list [info nameofexecutable] -exit -no_init -threads $threads [info script]] 2>@ stderr"]
    set last ""
    while {[gets $session line] >= 0} {
      puts $line
      if {[regexp {^hold +(\S+) +(\S+) +(\S+)} $line -> line_mode class slack]} {
        dict set figures $line_mode $class $slack
      }
      set last $line
    }
    if {[catch {close $session}] || ![string match "PASS branch_hold*" $last]} {
      if {[string match "FAIL branch_hold: *" $last]} {
        lappend problems "$mode: [string range $last 18 end]"
      } else {
        lappend problems "$mode: the session stopped before its verdict"
      }
    }
  }
  unset ::env(BRANCH_HOLD_MODE)
  set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
  puts [format "run time %.0f s, %d threads" $seconds $threads]

  if {[llength $problems]} {
    fail [join $problems ", "]
  }
  set summary {}
  foreach mode [dict keys $modes] {
    set values {}
    foreach class $classes {
      if {![dict exists $figures $mode $class]} {
        fail "$mode passed without a figure for $class"
      }
      lappend values [dict get $figures $mode $class]
    }
    lappend summary "$mode [join $values " / "] ps"
  }
  puts "PASS branch_hold: worst hold slack ([join $classes " / "]) [join $summary ", "], reserve $reserve ps"
  exit 0
}

# Session of one mode
set mode $::env(BRANCH_HOLD_MODE)
set sdc [dict get $modes $mode]
set started [clock milliseconds]
foreach name {BRANCH_HOLD_ODB BRANCH_HOLD_PERIOD SIGNOFF_SPEF_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb $::env(BRANCH_HOLD_ODB)
set spef $::env(SIGNOFF_SPEF_DIR)/FF.spef
if {![file readable $odb]} {
  fail "cannot read the database $odb"
}
if {![file readable $spef]} {
  fail "cannot read sign-off's FF parasitics $spef"
}
# read_signoff_parasitics extracts the database itself when sign-off's file
# is older, which would time a different extraction
if {[file mtime $spef] <= [file mtime $odb]} {
  fail "$spef is older than $odb"
}

# Views of the FF corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
# The kit's clock gate passes no rising edge while it is held open (SE at 1
# in shift), since the condition on its falling-only arc disables the
# default arc. The gated registers would then have no clock in that mode, so
# the condition is taken out of a copy, as sign-off does for its timing.
foreach lib [concat [cell_libs FF] $sram_libs] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set handle [file tempfile copy [file tail $lib]]
    puts -nonewline $handle $text
    close $handle
    read_liberty $copy
    file delete $copy
  } else {
    read_liberty $lib
  }
}
if {[catch {read_db $odb} message] || [ord::get_db_block] eq "NULL"} {
  fail "cannot read $odb: $message"
}
set block [ord::get_db_block]
if {[catch {read_signoff_parasitics $odb FF} message]} {
  fail "cannot read $spef: $message"
}

# A driver without parasitics must have no load. The kit's clock load cells
# and the unused address bits are left floating, and only those may be missing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [[sta::sta_to_db_pin $pin] getNet]
  } elseif {[set bterm [$block findBTerm $name]] ne "NULL"} {
    set net [$bterm getNet]
  } else {
    lappend missing $name
    continue
  }
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend missing $name
      break
    }
  }
}
if {[llength $missing]} {
  fail "[llength $missing] loaded drivers have no parasitics in $spef, such as [lindex $missing 0]"
}

set ::clock_tree_built 1
set ::core_clk_period $::env(BRANCH_HOLD_PERIOD)
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set loaded [clock milliseconds]

# Branch of a clock net: the gate whose output drives its tree, or the
# clock port. Every net on a walk gets its verdict, so that each part of the
# tree is walked once.
set branches {}
proc branch_of {net} {
  global branches clock_ports
  set walked {}
  while 1 {
    if {$net eq "NULL"} {
      set branch {unknown "an unconnected input on the clock path"}
      break
    }
    set name [$net getName]
    if {[dict exists $branches $name]} {
      set branch [dict get $branches $name]
      break
    }
    if {$name in $walked} {
      set branch [list unknown "a loop through net $name"]
      break
    }
    lappend walked $name

    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    set ports {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        lappend ports [$bterm getName]
      }
    }
    if {[llength $drivers] + [llength $ports] != 1} {
      set branch [list unknown "net $name has [expr {[llength $drivers] + [llength $ports]}] drivers"]
      break
    }
    if {[llength $ports]} {
      set port [lindex $ports 0]
      if {$port in $clock_ports} {
        set branch [list ungated $port]
      } else {
        set branch [list unknown "port $port, which carries no clock"]
      }
      break
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set branch [list gated [$inst getName]]
      break
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set branch [list unknown "[$inst getName] ($master)"]
      break
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      set branch [list unknown "[$inst getName] ($master) with [llength $inputs] inputs"]
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  foreach name $walked {
    dict set branches $name $branch
  }
  return $branch
}

# Registers by branch
set register_branch {}
set clock_pins {ungated {} gated {}}
set cells {ungated {} gated {}}
set counts {}
set unknown {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set register [get_full_name $cell]
  lassign [branch_of [[sta::sta_to_db_pin $pin] getNet]] kind detail
  if {$kind eq "unknown"} {
    lappend unknown "$register: $detail"
    continue
  }
  dict set register_branch $register [list $kind $detail]
  dict lappend clock_pins $kind $pin
  dict lappend cells $kind $cell
  dict incr counts "$kind $detail"
}
if {[llength $unknown]} {
  fail "[llength $unknown] registers hang from neither a gate nor a clock port, such as [lindex $unknown 0]"
}
foreach kind {ungated gated} {
  if {![llength [dict get $cells $kind]]} {
    fail "no $kind register"
  }
}

# Every register must see its clock's rising edge in this mode
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin arrival_min_rise] eq "INF"} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins see no rising clock edge in $mode, such as [lindex $unclocked 0]"
}

puts "Branch hold: mode $mode, corner FF, [file tail $odb]"
set gates 0
dict for {branch count} [lsort -stride 2 -index 0 $counts] {
  puts "  branch $branch: $count registers"
  if {[lindex $branch 0] eq "gated"} {
    incr gates
  }
}
puts [format "registers: %d ungated, %d gated under %d gates" \
  [llength [dict get $cells ungated]] [llength [dict get $cells gated]] $gates]

# The irq register and the registers that it reads
set irq_registers {}
foreach pin [get_fanin -to [get_ports irq] -startpoints_only -flat] {
  set register [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $register_branch $register] && $register ni $irq_registers} {
    lappend irq_registers $register
  }
}
if {[llength $irq_registers] != 1} {
  fail "irq comes from [llength $irq_registers] registers ([join $irq_registers {, }]) instead of one"
}
set irq_register [lindex $irq_registers 0]
set irq_cell [get_cells $irq_register]
set sources {}
foreach pin [get_fanin -to [get_pins -of_objects $irq_cell -filter "direction==input"] -startpoints_only -flat] {
  set register [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $register_branch $register] && $register ni $sources} {
    lappend sources $register
  }
}
puts "irq register: $irq_register ([dict get $register_branch $irq_register])"
set gated_sources 0
foreach register [lsort $sources] {
  puts "  reads $register ([dict get $register_branch $register])"
  if {[lindex [dict get $register_branch $register] 0] eq "gated"} {
    incr gated_sources
  }
}
set classified [clock milliseconds]

# Worst hold path of each class
sta::worst_slack_cmd min
set routes [dict create \
  ungated-gated [list [dict get $clock_pins ungated] [dict get $cells gated]] \
  gated-ungated [list [dict get $clock_pins gated] [dict get $cells ungated]] \
  gated-irq [list [dict get $clock_pins gated] $irq_cell]]
set problems {}
foreach class $classes {
  lassign [dict get $routes $class] from to
  set ends [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1 -endpoint_path_count 1 \
              -sort_by_slack]
  if {![llength $ends]} {
    puts [format "hold %-5s %-13s %8s     no path  FAIL" $mode $class none]
    set detail ""
    if {$class eq "gated-irq"} {
      set detail ": $irq_register reads [llength $sources] registers, $gated_sources of them gated"
    }
    lappend problems "$class has no path$detail"
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set state PASS
  if {$slack < $reserve} {
    set state FAIL
    lappend problems [format "%s %.2f ps is below the reserve of %s ps" $class $slack $reserve]
  }
  puts [format "hold %-5s %-13s %8.2f ps  %s -> %s  %s" $mode $class $slack $start $finish $state]
  report_checks -path_delay min -from [get_cells -of_objects [get_property $end startpoint]] \
    -to [get_property $end endpoint] -format full_clock_expanded -digits 2
}
set timed [clock milliseconds]
puts [format "time %s: %.1f s to read, %.1f s to classify, %.1f s to time" $mode \
  [expr {($loaded - $started) / 1000.0}] [expr {($classified - $loaded) / 1000.0}] \
  [expr {($timed - $classified) / 1000.0}]]

if {[llength $problems]} {
  fail [join $problems ", "]
}
puts "PASS branch_hold $mode"
exit 0
