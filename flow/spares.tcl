# Spare cells for metal-only changes, inserted after global placement

set spare_pitch 20.0
set spare_units {u_regs u_control}

# Kind, master and count, in the order of the cells in a cluster's run
set spare_mix {
  sdfh SDFHx1 1
  xor2 XOR2x1 1
  oa22 OA22x2 1
  ao22 AO22x1 1
  buf BUFx4f 1
  inv INVx2 2
  nand2 NAND2x1 2
  tie TIELOx1 1
  nor2 NOR2x1 2
  and2 AND2x2 1
  or2 OR2x2 1
}
set spare_flavour _ASAP7_75t_L

# How far a cluster may move from its point to find free rows, in microns
set spare_reach_x 6.0
set spare_reach_y 4.0

# Ungated groups: unit, clock, and whether all its cells or only its ungated
# flip-flops make its box. Spare flip-flops within reach of a group stay on
# its clock without a gate, and a group keeps at least the nearest four.
# The reach is 9 um around the box of the middle 80% of the cells.
# Revision 3's new register had nets of up to 42.5 um from inside the
# register file's box, and 9 um out in x and in y adds at most 18 um, which
# stays under the 60.8 um of the longest new net that its metal route made.
set spare_ungated_groups {
  u_input core_clk ungated
  u_control core_clk all
  u_regs axi_clk all
}
set spare_ungated_reach 9.0
set spare_ungated_minimum 4

# Every other spare flip-flop takes the branch of most of the eight
# flip-flops nearest to its cluster, where a unit's gated flip-flops all
# count for the unit's main gate. Trunk gates, hold gates and the register
# file's field gates are never taken, and their flip-flops count as
# ungated: a trunk gate is no unit's branch, and the others open for a few
# registers only.
set spare_vote_count 8
set spare_gate_clock core_clk
set spare_gate_excluded {*trunk_gate *hold_gate}

# Rows by their y: segments {x_low x_high orient}
proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

# The orientation of the row segment that holds x_low to x_high at y, or ""
proc row_orient {rows y x_low x_high} {
  if {![dict exists $rows $y]} {
    return ""
  }
  foreach segment [dict get $rows $y] {
    lassign $segment low high orient
    if {$x_low >= $low && $x_high <= $high} {
      return $orient
    }
  }
  return ""
}

proc overlaps {boxes x_low y_low x_high y_high} {
  foreach box $boxes {
    lassign $box low bottom high top
    if {$x_low < $high && $x_high > $low && $y_low < $top && $y_high > $bottom} {
      return 1
    }
  }
  return 0
}

# A unit's cells, or only its flip-flops clocked straight from a port
proc group_cells {unit kind} {
  global scan_flop
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "$unit.*" [$inst getName]]} continue
    if {$kind eq "ungated" && ([[$inst getMaster] getName] ne $scan_flop
        || [clock_gate [$inst findITerm CLK]] ne "")} continue
    lappend cells $inst
  }
  return $cells
}

# Box around the middle 80% of a unit's cells in x and in y, and their mean
proc unit_extent {unit {kind all}} {
  set xs {}
  set ys {}
  foreach inst [group_cells $unit $kind] {
    lassign [location $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set count [llength $xs]
  if {!$count} {
    utl::error FLW 721 "No cells of $unit found for its spare clusters."
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {$count / 10}]
  set high [expr {$count - 1 - $count / 10}]
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high] $mean_x $mean_y]
}

# Spare flip-flops {id x y} that serve an ungated group: those within reach
# of its box, and never fewer than the nearest ones up to the minimum
proc group_spares {unit kind flops minimum} {
  global spare_ungated_reach
  set reach [expr {round($spare_ungated_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign [unit_extent $unit $kind] x_low y_low x_high y_high
  set distances {}
  foreach flop $flops {
    lassign $flop name x y
    set outside [expr {max($x_low - $x, $x - $x_high, $y_low - $y, $y - $y_high, 0)}]
    lappend distances [list $outside $name]
  }
  set chosen {}
  foreach entry [lsort -integer -index 0 $distances] {
    lassign $entry outside name
    if {$outside > $reach && [llength $chosen] >= $minimum} break
    lappend chosen $name
  }
  return $chosen
}

# Gates that a spare flip-flop may take, each mapped to its unit's gate: of
# the gates in a unit, the one with the most flip-flops behind it (a lane's
# u_lane_gate rather than its u_shadow_gate)
proc unit_gates {} {
  global scan_flop spare_gate_clock spare_gate_excluded
  set block [ord::get_db_block]
  set behind {}
  set above {}
  set gates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $inst
      set gate [clock_gate [$inst findITerm CLK]]
      if {$gate ne ""} {
        dict set above $gate 1
      }
    } elseif {$master eq $scan_flop && ![string match spare_* [$inst getName]]} {
      set gate [clock_gate [$inst findITerm CLK]]
      if {$gate ne ""} {
        dict incr behind $gate
      }
    }
  }

  set best {}
  set unit_of {}
  foreach inst $gates {
    set name [$inst getName]
    set wrapper [join [lrange [split $name .] 0 end-1] .]
    if {[dict exists $above $name] || ![dict exists $behind $name]
        || [clock_port [$inst findITerm CLK]] ne $spare_gate_clock} continue
    set excluded 0
    foreach pattern $spare_gate_excluded {
      if {[string match $pattern $wrapper]} {
        set excluded 1
      }
    }
    if {$excluded} continue
    set unit [join [lrange [split $name .] 0 end-2] .]
    dict set unit_of $name $unit
    set count [dict get $behind $name]
    if {![dict exists $best $unit] || $count > [lindex [dict get $best $unit] 1]} {
      dict set best $unit [list $name $count]
    }
  }
  set choices {}
  dict for {name unit} $unit_of {
    dict set choices $name [lindex [dict get $best $unit] 0]
  }
  return $choices
}

# Branch {clock branch} of most of the flip-flops nearest to a point
proc nearest_branch {flops x y} {
  global spare_vote_count
  set distances {}
  foreach flop $flops {
    lassign $flop flop_x flop_y branch
    lappend distances [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $branch]
  }
  set votes {}
  set order {}
  foreach entry [lrange [lsort -integer -index 0 $distances] 0 [expr {$spare_vote_count - 1}]] {
    set branch [lindex $entry 1]
    dict incr votes $branch
    if {$branch ni $order} {
      lappend order $branch
    }
  }
  set best ""
  foreach branch $order {
    if {$best eq "" || [dict get $votes $branch] > [dict get $votes $best]} {
      set best $branch
    }
  }
  return $best
}

proc insert_spares {list_file} {
  global spare_pitch spare_units spare_mix spare_flavour spare_reach_x spare_reach_y scan_flop
  global spare_ungated_groups spare_ungated_minimum
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [spare_rows]
  set row_ys [lsort -integer [dict keys $rows]]

  # Cells of a cluster, split into two runs of about equal width
  set cells {}
  set total 0
  foreach {kind name count} $spare_mix {
    set master [[ord::get_db] findMaster $name$spare_flavour]
    if {$master eq "NULL"} {
      utl::error FLW 722 "The platform has no spare master $name$spare_flavour."
    }
    for {set index 1} {$index <= $count} {incr index} {
      set suffix [expr {$count > 1 ? "_$index" : ""}]
      lappend cells [list $kind$suffix $kind $master]
      incr total [$master getWidth]
    }
  }
  set runs {{} {}}
  set width 0
  foreach cell $cells {
    set run [expr {$width < $total / 2 ? 0 : 1}]
    lset runs $run [concat [lindex $runs $run] [list $cell]]
    incr width [[lindex $cell 2] getWidth]
  }
  set run_widths {}
  foreach run $runs {
    lappend run_widths [tcl::mathop::+ 0 {*}[lmap cell $run {[lindex $cell 2] getWidth}]]
  }
  set span [tcl::mathfunc::max {*}$run_widths]

  # Keep-outs: SRAMs with their halos, blockages, and fixed cells (taps)
  set keepouts {}
  set fixed {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set halo [$inst getHalo]
      set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
      lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    } elseif {[$inst isFixed]} {
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Points: a grid over the core, centred, and the diagonal centres of the
  # grid over the busiest units
  set pitch [expr {round($spare_pitch * $dbu)}]
  set columns [expr {int(([$core dx]) / $pitch)}]
  set lines [expr {int(([$core dy]) / $pitch)}]
  set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
  set y0 [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]
  set points {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$x0 + $column * $pitch}] [expr {$y0 + $line * $pitch}]]
    }
  }
  foreach unit $spare_units {
    lassign [unit_extent $unit] x_low y_low x_high y_high mean_x mean_y
    set found 0
    for {set line 0} {$line < $lines} {incr line} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + $column * $pitch + $pitch / 2}]
        set y [expr {$y0 + $line * $pitch + $pitch / 2}]
        if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
          lappend points [list $x $y]
          incr found
        }
      }
    }
    if {!$found} {
      lappend points [list $mean_x $mean_y]
    }
    utl::report [format "Spares: %s spans %.1f %.1f to %.1f %.1f um, %d extra clusters" $unit \
      [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}] \
      [expr {$x_high / double($dbu)}] [expr {$y_high / double($dbu)}] [expr {max(1, $found)}]]
  }

  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    utl::error FLW 723 "The design has no net on scan_en."
  }

  set clusters {}
  set cluster 0
  set skipped 0
  set protected_cells {}
  set protected_nets {}
  set placed_boxes {}
  set reach_y [expr {round($spare_reach_y * $dbu)}]
  set reach_sites [expr {int($spare_reach_x * $dbu / $site_width)}]
  set near_x [expr {round($spare_reach_x * $dbu) + $span}]
  set near_y [expr {$reach_y + 2 * $row_height}]
  foreach point $points {
    lassign $point target_x target_y

    # A point on an SRAM or in a blockage gets no cluster
    if {[overlaps $keepouts $target_x $target_y [expr {$target_x + 1}] [expr {$target_y + 1}]]} {
      incr skipped
      continue
    }

    # Nearest free pair of rows, searched outwards from the point in sites
    set candidates {}
    foreach y $row_ys {
      set distance [expr {abs($y + $row_height - $target_y)}]
      if {$distance <= $reach_y} {
        lappend candidates [list $distance $y]
      }
    }
    set near {}
    foreach box [concat $keepouts $fixed $placed_boxes] {
      lassign $box low bottom high top
      if {$high > $target_x - $near_x && $low < $target_x + $near_x
          && $top > $target_y - $near_y && $bottom < $target_y + $near_y} {
        lappend near $box
      }
    }
    set start_x [expr {[$core xMin] + (($target_x - $span / 2 - [$core xMin]) / $site_width) * $site_width}]
    set spot ""
    foreach candidate [lsort -integer -index 0 $candidates] {
      set y [lindex $candidate 1]
      for {set shift 0} {$shift <= 2 * $reach_sites && $spot eq ""} {incr shift} {
        set site_offset [expr {$shift % 2 ? -($shift + 1) / 2 : $shift / 2}]
        set x [expr {$start_x + $site_offset * $site_width}]
        set orients {}
        foreach run_width $run_widths run_y [list $y [expr {$y + $row_height}]] {
          set orient [row_orient $rows $run_y $x [expr {$x + $run_width}]]
          set box [list $x $run_y [expr {$x + $run_width}] [expr {$run_y + $row_height}]]
          if {$orient eq "" || [overlaps $near {*}$box]} {
            set orients {}
            break
          }
          lappend orients $orient
        }
        if {[llength $orients] == 2} {
          set spot [list $x $y $orients]
        }
      }
      if {$spot ne ""} break
    }
    if {$spot eq ""} {
      utl::warn FLW 724 [format "No free rows for spares near %.2f %.2f um." \
        [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}]]
      incr skipped
      continue
    }
    lassign $spot x y orients
    incr cluster
    set prefix spare_c$cluster

    # Cells, abutting in two rows
    set created {}
    foreach run $runs run_y [list $y [expr {$y + $row_height}]] orient $orients {
      set cell_x $x
      foreach cell $run {
        lassign $cell suffix kind master
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        $inst setOrient $orient
        $inst setLocation $cell_x $run_y
        # odb keeps DEF's FIXED as FIRM
        $inst setPlacementStatus FIRM
        lappend created [list $inst $kind]
        incr cell_x [$master getWidth]
      }
      lappend placed_boxes [list $x $run_y $cell_x [expr {$run_y + $row_height}]]
    }

    foreach entry $created {
      lassign $entry inst kind
      if {$kind eq "sdfh"} {
        set flop $inst
      }
    }
    lappend clusters [list $cluster $created $flop $target_x $target_y]

    # Every input low from the cluster's tie cell, but the flip-flop's clock
    # and scan pins. SI and QN are left to the chain stitching.
    set low [odb::dbNet_create $block ${prefix}_low]
    foreach entry $created {
      lassign $entry inst kind
      if {$kind eq "tie"} {
        [$inst findITerm L] connect $low
      }
    }
    foreach entry $created {
      lassign $entry inst kind
      if {$kind eq "sdfh"} {
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect $scan_enable
        continue
      }
      if {$kind eq "tie"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }

    foreach entry $created {
      lassign $entry inst kind
      if {$kind ne "sdfh"} {
        lappend protected_cells [$inst getName]
      }
    }
    lappend protected_nets [$low getName]
  }

  # Branches of the design's flip-flops, as {clock branch}
  set choices [unit_gates]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop || ![$inst isPlaced]
        || [string match spare_* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set clock [clock_port $clock_pin]
    if {$clock eq ""} continue
    set gate [clock_gate $clock_pin]
    set branch [expr {[dict exists $choices $gate] ? [dict get $choices $gate] : "ungated"}]
    lassign [location $inst] x y
    lappend flops [list $x $y [list $clock $branch]]
  }

  # Ungated groups first. A flip-flop that serves two groups goes to the one
  # with fewer so far.
  set spare_flops {}
  foreach entry $clusters {
    lassign $entry cluster created flop
    lassign [$flop getLocation] x y
    lappend spare_flops [list $cluster $x $y]
  }
  set served {}
  set group_clock {}
  set group_count {}
  foreach {unit clock kind} $spare_ungated_groups {
    dict set group_clock $unit $clock
    dict set group_count $unit 0
    foreach cluster [group_spares $unit $kind $spare_flops $spare_ungated_minimum] {
      dict lappend served $cluster $unit
    }
  }
  set branch_of {}
  foreach shared {0 1} {
    dict for {cluster units} $served {
      if {([llength $units] > 1) != $shared} continue
      set best [lindex $units 0]
      foreach unit $units {
        if {[dict get $group_count $unit] < [dict get $group_count $best]} {
          set best $unit
        }
      }
      dict set branch_of $cluster [list [dict get $group_clock $best] ungated]
      dict incr group_count $best
    }
  }

  # The rest by their neighbours
  foreach entry $clusters {
    lassign $entry cluster created flop target_x target_y
    if {[dict exists $branch_of $cluster]} continue
    set branch [nearest_branch $flops $target_x $target_y]
    if {$branch eq ""} {
      utl::error FLW 725 "No clocked flip-flop near the spare cluster $cluster."
    }
    dict set branch_of $cluster $branch
  }

  # Clock pins and the list
  set handle [open $list_file w]
  puts $handle "name master x y orient cluster domain branch"
  set branch_counts {}
  foreach entry $clusters {
    lassign $entry cluster created flop
    lassign [dict get $branch_of $cluster] clock branch
    # The list holds plain names, as a netlist does
    set listed [string map {\\ ""} $branch]
    if {$branch eq "ungated"} {
      set bterm [$block findBTerm $clock]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
      set net [[[$block findInst $branch] findITerm GCLK] getNet]
    }
    if {$net eq "NULL"} {
      utl::error FLW 726 "No net on $branch of $clock for the spare cluster $cluster."
    }
    [$flop findITerm CLK] connect $net
    dict incr branch_counts [list $clock $listed]
    foreach cell $created {
      set inst [lindex $cell 0]
      lassign [$inst getLocation] cell_x cell_y
      puts $handle [format "%s %s %.3f %.3f %s %d %s %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$cell_x / double($dbu)}] [expr {$cell_y / double($dbu)}] [$inst getOrient] $cluster $clock $listed]
    }
  }
  close $handle

  # Supply pins first, since global_connect skips dont_touch cells. The
  # flip-flops stay free of dont_touch, as the tree builder stops on one
  # (ODB-0370), and FIXED holds them in place.
  global_connect
  set_dont_touch [get_cells $protected_cells]
  set_dont_touch [get_nets $protected_nets]

  foreach {unit clock kind} $spare_ungated_groups {
    utl::report [format "Spares: %d flip-flops on %s without a gate serve %s" \
      [dict get $group_count $unit] $clock $unit]
    if {[dict get $group_count $unit] < $spare_ungated_minimum} {
      utl::warn FLW 727 "Fewer than $spare_ungated_minimum ungated spare flip-flops on $clock serve $unit."
    }
  }
  foreach key [lsort [dict keys $branch_counts]] {
    lassign $key clock branch
    utl::report "Spares: $clock $branch takes [dict get $branch_counts $key]"
  }

  set count [expr {$cluster * [llength $cells]}]
  set area [expr {$cluster * $total * $row_height / double($dbu * $dbu)}]
  utl::report [format "Spares: %d cells in %d clusters, %.1f um2, %d points without a cluster" \
    $count $cluster $area $skipped]
}
