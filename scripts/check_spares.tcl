# Spare cells of a database against the list written when they were inserted

set failures {}
proc fail {item detail} {
  lappend ::failures "$item: $detail"
}

proc finish {} {
  set count [llength $::failures]
  foreach line [lrange $::failures 0 29] {
    puts "FAIL spares/$line"
  }
  if {$count > 30} {
    puts "... and [expr {$count - 30}] more"
  }
  if {$count} {
    puts "SPARES FAIL: $count [expr {$count == 1 ? "problem" : "problems"}] in $::env(SPARES_ODB)"
    exit 1
  }
  puts "SPARES PASS: $::spare_count spare cells in $::cluster_count clusters as listed,\
    $::gated_spares flip-flops on $::gate_count gates and $::ungated_spares ungated, [join $::served {, }], in $::env(SPARES_ODB)"
  exit 0
}

foreach key {SPARES_ODB SPARES_LIST} {
  if {![info exists ::env($key)] || ![file readable $::env($key)]} {
    puts "SPARES FAIL: $key is unset or names no readable file"
    exit 1
  }
}

set script_dir [file dirname [info script]]
set status [catch {
  source $script_dir/../flow/setup.tcl
  source $script_dir/../flow/scan.tcl
  source $script_dir/../flow/spares.tcl

  # A self-test may raise a group's minimum (u_regs=66), never lower it
  set minimums {}
  foreach {unit clock kind} $spare_ungated_groups {
    dict set minimums $unit $spare_ungated_minimum
  }
  if {[info exists ::env(SPARES_UNGATED_MINIMUM)]} {
    foreach setting $::env(SPARES_UNGATED_MINIMUM) {
      lassign [split $setting =] unit minimum
      if {![dict exists $minimums $unit] || ![string is integer -strict $minimum]} {
        error "SPARES_UNGATED_MINIMUM holds $setting, not a group's unit=count"
      }
      dict set minimums $unit [expr {max([dict get $minimums $unit], $minimum)}]
    }
  }

  # The list: name master x y orient cluster domain branch
  set handle [open $::env(SPARES_LIST)]
  set lines [split [read $handle] \n]
  close $handle
  if {[lindex $lines 0] eq "name master x y orient cluster domain"} {
    error "$::env(SPARES_LIST) names no branch for its spares, so it predates gated spare flip-flops;\
      the spares must be inserted again"
  }
  if {[lindex $lines 0] ne "name master x y orient cluster domain branch"} {
    error "$::env(SPARES_LIST) does not start with the list's header"
  }
  set listed {}
  set clusters {}
  foreach line [lrange $lines 1 end] {
    if {[string trim $line] eq ""} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 8} {
      error "unreadable line in $::env(SPARES_LIST): $line"
    }
    lassign $fields name master x y orient cluster domain branch
    if {[dict exists $listed $name]} {
      fail listed/$name "listed twice"
    }
    dict set listed $name [list $master $x $y $orient $cluster $domain $branch]
    dict lappend clusters $cluster $name
  }
  set spare_count [dict size $listed]
  set cluster_count [dict size $clusters]
  if {!$spare_count} {
    error "$::env(SPARES_LIST) lists no spare cell"
  }

  read_db $::env(SPARES_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Flip-flops by chain, traced from scan_in through buffers, SI and QN
  proc loads_through_buffers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
      set pending [lassign $pending current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend pending $output
          }
        } else {
          lappend found $iterm
        }
      }
    }
    return $found
  }

  proc driving_port {net} {
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        return ""
      }
      set net [[$driver findITerm A] getNet]
    }
    return ""
  }

  set chain_of {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    while {$net ne "NULL"} {
      set next "NULL"
      foreach load [loads_through_buffers $net] {
        set inst [$load getInst]
        if {[[$inst getMaster] getName] eq $scan_flop && [[$load getMTerm] getName] eq "SI"
            && ![dict exists $chain_of [$inst getName]]} {
          dict set chain_of [$inst getName] $chain
          set next [[$inst findITerm QN] getNet]
        }
      }
      set net $next
    }
  }

  # Cells: master, place, orientation and status
  set ties {}
  dict for {name entry} $listed {
    lassign $entry master x y orient cluster domain
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail missing/$name "listed in cluster $cluster, not in the database"
      continue
    }
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} {
      fail master/$name "$actual, listed as $master"
    }
    lassign [$inst getLocation] actual_x actual_y
    if {$actual_x != round($x * $dbu) || $actual_y != round($y * $dbu)} {
      fail place/$name [format "at %.3f %.3f um, listed at %.3f %.3f" \
        [expr {$actual_x / double($dbu)}] [expr {$actual_y / double($dbu)}] $x $y]
    }
    if {[$inst getOrient] ne $orient} {
      fail orient/$name "[$inst getOrient], listed as $orient"
    }
    # odb keeps DEF's FIXED as FIRM
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fail status/$name "[$inst getPlacementStatus], not FIXED"
    }
    if {[string match TIELO* $master]} {
      if {[dict exists $ties $cluster]} {
        fail tie/$cluster "more than one tie cell listed"
      }
      dict set ties $cluster $inst
    }
  }

  # Nothing on an SRAM, its halo or a blockage
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict for {name entry} $listed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout owner low bottom high top
      if {[$box xMin] < $high && [$box xMax] > $low && [$box yMin] < $top && [$box yMax] > $bottom} {
        fail keepout/$name "overlaps $owner"
      }
    }
  }

  # Ties, pins, branches and dont_touch by cluster
  set spare_gates [lsort -unique [lmap gate [dict values [unit_gates]] {string map {\\ ""} $gate}]]
  set spare_flops {}
  set ungated_on {}
  set gated_spares 0
  set ungated_spares 0
  set gates_taken {}
  dict for {cluster names} $clusters {
    if {![dict exists $ties $cluster]} {
      fail tie/$cluster "no tie cell listed"
      continue
    }
    set tie [dict get $ties $cluster]
    set low [[$tie findITerm L] getNet]
    if {$low eq "NULL"} {
      fail tie_net/$cluster "[$tie getName]/L drives no net"
      continue
    }
    if {![$low isDoNotTouch]} {
      fail dont_touch/[$low getName] "the tie net is not dont_touch"
    }
    if {[llength [$low getBTerms]]} {
      fail tie_net/[$low getName] "reaches a port"
    }
    set flops 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      lassign [dict get $listed $name] master x y orient - domain branch
      set flop [expr {$master eq $scan_flop}]
      incr flops $flop
      if {!$flop && ![$inst isDoNotTouch]} {
        fail dont_touch/$name "not dont_touch"
      }
      if {$flop && [$inst isDoNotTouch]} {
        fail dont_touch/$name "a dont_touch flip-flop stops the tree builder"
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set type [$iterm getSigType]
        if {$type in {POWER GROUND}} {
          set supply [expr {$type eq "POWER" ? "VDD" : "VSS"}]
          if {$net eq "NULL" || [$net getName] ne $supply} {
            fail supply/$name/$pin "on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on $supply"
          }
          continue
        }
        if {$inst eq $tie} continue
        if {$flop && $pin in {CLK SE SI QN}} continue
        if {[$iterm isInputSignal]} {
          if {$net eq "NULL" || $net ne $low} {
            fail tied/$name/$pin "on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on [$low getName]"
          }
        } elseif {$net ne "NULL"} {
          fail output/$name/$pin "drives [$net getName]"
        }
      }
      if {!$flop} continue

      set enable [driving_port [[$inst findITerm SE] getNet]]
      if {$enable ne "scan_en"} {
        fail enable/$name "SE from [expr {$enable eq "" ? "no port" : $enable}]"
      }
      # The clock pin back through the tree to the first gate or a port
      set clock_pin [$inst findITerm CLK]
      set clock [clock_port $clock_pin]
      set gate [string map {\\ ""} [clock_gate $clock_pin]]
      set actual [expr {$gate eq "" ? "ungated" : $gate}]
      if {$clock ne $domain || $actual ne $branch} {
        fail clock/$name "CLK on $actual of [expr {$clock eq "" ? "no port" : $clock}], listed on $branch of $domain"
      }
      if {$branch ne "ungated" && $branch ni $spare_gates} {
        fail branch/$name "listed on $branch, which is no unit gate that a spare may take"
      }
      lassign [$inst getLocation] flop_x flop_y
      lappend spare_flops [list $name $flop_x $flop_y]
      if {$gate eq ""} {
        dict set ungated_on $name $clock
        incr ungated_spares
      } else {
        incr gated_spares
        dict set gates_taken $gate 1
      }
      if {![dict exists $chain_of $name]} {
        fail chain/$name "in no scan chain"
        continue
      }
      set chain [dict get $chain_of $name]
      if {[lindex $scan_chain_clocks $chain] ne $domain} {
        fail chain/$name "in chain $chain, which is not on $domain"
      }
      set next {}
      set qn [[$inst findITerm QN] getNet]
      if {$qn ne "NULL"} {
        foreach load [loads_through_buffers $qn] {
          set other [$load getInst]
          set pin [[$load getMTerm] getName]
          if {($pin eq "SI" && [dict exists $chain_of [$other getName]]
               && [dict get $chain_of [$other getName]] == $chain)
              || [$other getName] eq "scan_out_gate_$chain"} {
            lappend next [$other getName]
          }
        }
      }
      if {[llength $next] != 1} {
        fail chain/$name "QN reaches [llength $next] next members of chain $chain"
      }
    }
    if {$flops != 1} {
      fail flops/$cluster "$flops spare flip-flops in the cluster"
    }

    # The tie net holds its cluster's cells only, driven by its tie cell
    foreach iterm [$low getITerms] {
      set inst [$iterm getInst]
      set owner [expr {[dict exists $listed [$inst getName]] ? [lindex [dict get $listed [$inst getName]] 4] : ""}]
      if {$owner ne $cluster} {
        fail tie_net/[$low getName] "reaches [$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[$iterm isOutputSignal] && $inst ne $tie} {
        fail tie_net/[$low getName] "also driven by [$inst getName]"
      }
    }
    if {![$tie isDoNotTouch]} {
      fail dont_touch/[$tie getName] "not dont_touch"
    }
  }

  # Ungated spares of each group's clock within its reach
  set gate_count [dict size $gates_taken]
  set served {}
  foreach {unit clock kind} $spare_ungated_groups {
    set minimum [dict get $minimums $unit]
    set count 0
    foreach name [group_spares $unit $kind $spare_flops $minimum] {
      if {[dict exists $ungated_on $name] && [dict get $ungated_on $name] eq $clock} {
        incr count
      }
    }
    lappend served "$count on $clock for $unit"
    if {$count < $minimum} {
      fail reach/$unit [format "%d spare flip-flops on %s without a gate within %.1f um or among the nearest %d, at least %d needed" \
        $count $clock $spare_ungated_reach $minimum $minimum]
    }
  }

  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
      fail unlisted/[$inst getName] "[[$inst getMaster] getName] is not in the list"
    }
  }
} message]
if {$status} {
  puts "SPARES FAIL: the check stopped: $message"
  exit 1
}
finish
