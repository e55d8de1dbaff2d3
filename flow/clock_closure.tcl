# Clock repairs of revision 1's closure round, on sign-off's extraction.
# Sourced by flow/eco.tcl.

# Clock slew on sign-off's extraction (closure)
# repair_design leaves clock nets alone. A tree buffer whose loads switch
# slower than the limit at either corner is sized up, a step at a time. The
# limit lies 5 ps under the SDC's 60 ps, for the wires that the resized
# buffer gets. In run r10 one leaf net read 63.8 ps at SS here, 14 ps more
# than the tree stage's placement estimate.
proc load_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $inst]/Y]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

proc repair_clock_slew {limit} {
  set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set resized 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set changed 0
    foreach inst [get_cells -filter "ref_name =~ BUF*"] {
      set outputs [get_pins -of_objects $inst -filter "direction == output"]
      if {![llength [get_property $outputs clocks]]} continue
      set size [lsearch $sizes [get_property $inst ref_name]]
      if {$size < 0 || $size == [llength $sizes] - 1} continue
      set slew [load_slew $inst]
      if {$slew <= $limit} continue
      puts [format "clock slew: %s drives %.1f ps, %s to %s" [get_full_name $inst] $slew \
        [lindex $sizes $size] [lindex $sizes [expr {$size + 1}]]]
      replace_cell [get_full_name $inst] [lindex $sizes [expr {$size + 1}]]
      incr changed
    }
    incr resized $changed
    if {!$changed} break
  }
  puts "Clock slew repair: $resized tree buffers sized up"
  # What is left over the limit, the largest size included
  set left 0
  foreach inst [get_cells -filter "ref_name =~ BUF*"] {
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if {![llength [get_property $outputs clocks]]} continue
    set slew [load_slew $inst]
    if {$slew <= $limit} continue
    incr left
    puts [format "clock slew: %s (%s) still drives %.1f ps" [get_full_name $inst] \
      [get_property $inst ref_name] $slew]
  }
  puts "Clock slew repair: $left tree buffers still over [format %.0f $limit] ps"
}

# Useful skew (closure)
# Revision 1 is built for the ECO period too, and its worst paths there are
# FFT multiplier stages that sizing cannot shorten; in run r10 the capture
# flop of the last one was clocked 49 ps ahead of its launch flop. A register
# that misses the ECO period at its D pin gets a buffer of its own on its
# clock pin, where the paths that it launches and the hold of its inputs
# leave room for the buffer's delay: setup slack at the ECO period on every
# path from it, and hold at each corner on its D and SI pins, each keep
# their margin of 5 ps. Registers on ports and on paths from another clock are left
# alone, so that the port budgets and the balance of the clocks hold.
# Slack is read at revision 1's period; the ECO period takes the gap off
# every register-to-register path of core_clk.
# The buffer's delay is taken as 25 ps at SS and 12 ps at FF: on the placement
# estimate of run r10's routed layout, five such buffers read 21 to 27 ps at SS.
set skew_cell BUFx2_ASAP7_75t_L
set skew_delay_slow 25.0
set skew_delay_fast 12.0

# A cell's pin by its library name; the flat names hold brackets, which
# get_pins would take as a pattern
proc cell_pin {inst name} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

proc delay_capture_clocks {gap setup_margin hold_margin} {
  set candidates {}
  set pins {}
  foreach end [find_timing_paths -path_delay max -slack_max [expr {$gap + $setup_margin}] \
      -group_path_count 400 -endpoint_path_count 1] {
    lappend pins [$end pin]
  }
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    if {[get_property $pin lib_pin_name] ne "D"} continue
    set inst [$pin instance]
    if {![regexp {^(DFF|SDF)} [get_property $inst ref_name]]} continue
    dict set candidates [get_full_name $inst] $inst
  }
  set delayed 0
  dict for {name inst} $candidates {
    set reason ""
    set clock_pin [cell_pin $inst CLK]
    if {[lsort -unique [lmap clock [get_property $clock_pin clocks] {get_name $clock}]] ne "core_clk"} {
      set reason "not on core_clk alone"
    }
    # Room on the paths that it launches, at the ECO period, all to core_clk registers
    set launch_slack 1e30
    set ends [find_timing_paths -from $inst -path_delay max -slack_max 1e6 \
      -group_path_count 201 -endpoint_path_count 1]
    if {[llength $ends] > 200} {
      set reason "more than 200 endpoints"
    }
    # Path ends are read out first: any later query may free them
    set launched {}
    foreach end $ends {
      set clock [$end target_clk]
      lappend launched [$end pin] [expr {$clock eq "NULL" ? "" : [get_name $clock]}] [$end slack]
    }
    foreach {pin clock slack} $launched {
      if {$reason ne ""} break
      if {[$pin is_top_level_port]} {
        set reason "drives a port"
      } elseif {$clock ne "core_clk"} {
        set reason "drives [get_full_name $pin], not of core_clk"
      }
      set launch_slack [expr {min($launch_slack, $slack * 1e12 - $gap)}]
    }
    # Room in the hold of its inputs at each corner, none of which comes
    # from a port or another clock
    set hold_room 1e30
    set hold_slack 1e30
    foreach input {D SI} {
      set in [cell_pin $inst $input]
      if {$in eq ""} continue
      foreach corner {slow fast} delay [list $::skew_delay_slow $::skew_delay_fast] {
        set fed {}
        foreach end [find_timing_paths -to $in -path_delay min -corner $corner -slack_max 1e6 \
            -group_path_count 200 -endpoint_path_count 200 -unique_paths_to_endpoint] {
          lappend fed [[$end path] pins] [$end slack]
        }
        # A path's pins run back from its end, through the launching
        # register, to the clock's port
        foreach {path_pins slack} $fed {
          foreach start $path_pins {
            if {[$start is_top_level_port]} {
              set reason "fed from a port"
              break
            }
            if {[get_property $start lib_pin_name] in {CLK clk}} {
              if {[lsort -unique [lmap clock [get_property $start clocks] {get_name $clock}]] ne "core_clk"} {
                set reason "fed from [get_full_name $start], not of core_clk alone"
              }
              break
            }
          }
          set hold_slack [expr {min($hold_slack, $slack * 1e12)}]
          set hold_room [expr {min($hold_room, $slack * 1e12 - $delay)}]
        }
      }
    }
    set start_slack [expr {[get_property [cell_pin $inst D] slack_max] - $gap}]
    if {$reason eq "" && $launch_slack - $::skew_delay_slow < $setup_margin} {
      set reason "no setup room on its paths"
    }
    if {$reason eq "" && $hold_room < $hold_margin} {
      set reason "no hold room"
    }
    set line [format "%s: %.1f ps at the ECO period, launch %.1f ps, hold %.1f ps" \
      $name $start_slack $launch_slack $hold_slack]
    if {$reason ne ""} {
      puts "useful skew: left, $reason: $line"
      continue
    }
    incr delayed
    insert_buffer -buffer_cell $::skew_cell -load_pins [list $clock_pin] \
      -buffer_name useful_skew_$delayed
    puts "useful skew: delayed: $line"
  }
  puts "Useful skew: $delayed of [dict size $candidates] registers that miss the ECO period delayed"
}
