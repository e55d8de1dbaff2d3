# Clock polarity of every clock gate, flip-flop and SRAM clock pin

set clock_ports {core_clk axi_clk}
set started [clock milliseconds]

if {![info exists ::env(POLARITY_ODB)] || ![file readable $::env(POLARITY_ODB)]} {
  puts "CLOCK POLARITY FAIL: POLARITY_ODB is unset or names no readable file"
  exit 1
}
set odb_file $::env(POLARITY_ODB)

# Walk back from a clock net to its port, one driver at a time. Every net
# on the way gets the verdict of the walk, so the leaves of a tree are
# walked once. A verdict is {ok port} or {class detail}.
set verdicts {}
proc trace_net {net} {
  global verdicts clock_ports
  set walked {}
  while 1 {
    if {$net eq "NULL"} {
      set verdict {unconnected "a cell input on the path has no net"}
      break
    }
    set name [$net getName]
    if {[dict exists $verdicts $name]} {
      set verdict [dict get $verdicts $name]
      break
    }
    if {$name in $walked} {
      set verdict [list loop "the path returns to net $name"]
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
    if {[llength $drivers] + [llength $ports] == 0} {
      set verdict [list undriven "net $name has no driver"]
      break
    }
    if {[llength $drivers] + [llength $ports] > 1} {
      set verdict [list drivers "net $name has [expr {[llength $drivers] + [llength $ports]}] drivers"]
      break
    }
    if {[llength $ports]} {
      set port [lindex $ports 0]
      if {$port in $clock_ports} {
        set verdict [list ok $port]
      } else {
        set verdict [list port "net $name comes from port $port, which is not a clock port"]
      }
      break
    }

    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    set cell "[$inst getName] ($master)"
    if {[string match BUF* $master]} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        set verdict [list logic "buffer $cell has [llength $inputs] inputs"]
        break
      }
      set net [[lindex $inputs 0] getNet]
    } elseif {[string match ICG* $master] && $pin eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match INV* $master]} {
      set verdict [list inverter "inverter $cell on the path"]
      break
    } elseif {[string match TIE* $master]} {
      set verdict [list tied "tied by $cell"]
      break
    } else {
      set verdict [list logic "$cell drives the path from $pin"]
      break
    }
  }
  foreach name $walked {
    dict set verdicts $name $verdict
  }
  return $verdict
}

set status [catch {
  source [file join [file dirname [info script]] .. flow setup.tcl]
  read_db $odb_file
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$odb_file holds no block"
  }

  # Sinks and their clock pins
  # A master's clock pin is the one of type CLOCK in the kit's LEF. A
  # falling-edge master (DFFL, SDFL) captures at the falling edge even on a
  # correct tree, so it fails like an inverter.
  set counts {}
  set failures {}
  set kinds {gate 0 sram 1 flop 2}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {$master_name in $sram_masters} {
      set kind sram
    } elseif {[string match ICG* $master_name]} {
      set kind gate
    } else {
      set kind flop
    }
    set clock_terms {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        lappend clock_terms $mterm
      }
    }
    if {![llength $clock_terms]} {
      if {$kind ne "flop"} {
        lappend failures [list $kind [$inst getName] pin "$master_name has no clock pin"]
      }
      continue
    }
    set spare [expr {$kind eq "flop" && [string match spare_* [$inst getName]]}]

    foreach mterm $clock_terms {
      set pin [$inst getName]/[$mterm getName]
      set iterm [$inst getITerm $mterm]
      if {[$iterm getNet] eq "NULL"} {
        set verdict {unconnected "the clock pin has no net"}
      } else {
        set verdict [trace_net [$iterm getNet]]
      }
      lassign $verdict class detail
      if {$class eq "ok" && [regexp {^(DFFL|SDFL)} $master_name]} {
        set verdict [list edge "$master_name captures at the falling edge of $detail"]
        lassign $verdict class detail
      }
      if {$class eq "ok"} {
        dict incr counts $detail,$kind
        if {$spare} {
          dict incr counts $detail,spare
        }
        continue
      }
      dict incr counts failed,$kind
      if {$spare} {
        dict incr counts failed,spare
        if {$class eq "tied"} {
          set class spare-tied
        }
      }
      lappend failures [list $kind $pin $class $detail]
    }
  }
} message]

if {$status} {
  puts "CLOCK POLARITY FAIL: cannot check $odb_file: $message"
  exit 1
}

# Counts by clock
proc count {clock kind} {
  if {[dict exists $::counts $clock,$kind]} {
    return [dict get $::counts $clock,$kind]
  }
  return 0
}
set totals {gate 0 flop 0 spare 0 sram 0}
foreach clock [concat $clock_ports failed] {
  if {$clock eq "failed" && ![llength $failures]} continue
  puts "count $clock: [count $clock gate] clock gates, [count $clock flop] flip-flops ([count $clock spare] spare),\
    [count $clock sram] SRAM clock pins"
  foreach kind [dict keys $totals] {
    dict incr totals $kind [count $clock $kind]
  }
}
set checked [expr {[dict get $totals gate] + [dict get $totals flop] + [dict get $totals sram]}]
puts "count: $checked clock pins checked, [llength $failures] failing, [dict size $verdicts] nets walked,\
  [expr {([clock milliseconds] - $started) / 1000.0}] s with the database read"

# Failures, gates first
if {!$checked} {
  lappend failures [list gate - none "no clock pin of a gate, flip-flop or SRAM in the database"]
}
set failures [lsort -command {apply {{a b} {
  set order [expr {[dict get $::kinds [lindex $a 0]] - [dict get $::kinds [lindex $b 0]]}]
  if {$order} {
    return $order
  }
  return [string compare [lindex $a 1] [lindex $b 1]]
}}} $failures]
set classes {}
foreach failure $failures {
  dict incr classes [lindex $failure 2]
}
foreach failure [lrange $failures 0 29] {
  lassign $failure kind pin class detail
  puts "FAIL polarity/$class/$pin: $detail"
}
if {[llength $failures] > 30} {
  puts "... and [expr {[llength $failures] - 30}] more"
}
if {[llength $failures]} {
  set by_class {}
  dict for {class number} $classes {
    lappend by_class "$number $class"
  }
  puts "CLOCK POLARITY FAIL: [llength $failures] clock [expr {[llength $failures] == 1 ? "pin" : "pins"}]\
    ([join $by_class {, }]) in $odb_file"
  exit 1
}
puts "CLOCK POLARITY PASS: [dict get $totals gate] clock gates, [dict get $totals flop] flip-flops and\
  [dict get $totals sram] SRAM clock pins reach [join $clock_ports { or }] through buffers and gates only, in $odb_file"
exit 0
