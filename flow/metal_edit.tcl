# Metal-only change: spare cells take the patch's gates and registers.
# No cell is added, removed, moved or resized. The nets whose pins change
# are listed for the route.

source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_db $::env(METAL_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flat names from a netlist hold plain brackets, and the database escapes them
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# Spares whose pins a route of this change found blocked by held wires
set avoided {}
if {[info exists ::env(METAL_AVOID)] && [file exists $::env(METAL_AVOID)]} {
  set handle [open $::env(METAL_AVOID)]
  foreach name [split [read $handle] \n] {
    if {[string trim $name] ne ""} {
      dict set avoided [string trim $name] 1
    }
  }
  close $handle
  utl::report "Spares left out, their pins blocked in an earlier route: [dict size $avoided]"
}

# Spares as placed, by master
set free {}
set handle [open $::env(METAL_SPARES)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign $line name master x y orient cluster domain
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 801 "Spare $name is not in the base."
  }
  if {![dict exists $avoided $name]} {
    dict lappend free $master [list $name $x $y $cluster $domain]
  }
}
close $handle

# The patch goes next to the registers that it changes
set anchor_x 0.0
set anchor_y 0.0
set anchors 0
set lines {}
set handle [open $::env(METAL_INSTRUCTIONS)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lappend lines $line
  if {[lindex $line 0] eq "connect"} {
    set inst [find_inst [lindex $line 1]]
    if {$inst ne "NULL"} {
      lassign [$inst getLocation] x y
      set anchor_x [expr {$anchor_x + $x / double($dbu)}]
      set anchor_y [expr {$anchor_y + $y / double($dbu)}]
      incr anchors
    }
  }
}
close $handle
if {!$anchors} {
  utl::error FLW 802 "No register of the patch is in the base."
}
set anchor_x [expr {$anchor_x / $anchors}]
set anchor_y [expr {$anchor_y / $anchors}]
utl::report [format "Patch anchored at %.1f %.1f um, beside %d registers" $anchor_x $anchor_y $anchors]

# The nearest free spare of a master, taken from the pool. A spare asked for
# by its clock must also be ungated, since a spare flip-flop on a unit's gated
# branch is clocked only while that unit works.
proc take_spare {master {domain ""}} {
  global free anchor_x anchor_y branches
  if {![info exists branches]} {
    set branches {}
    set handle [open $::env(METAL_SPARES)]
    set header [gets $handle]
    if {[lindex $header end] ne "branch"} {
      utl::error FLW 811 "$::env(METAL_SPARES) names no branch for its spares."
    }
    while {[gets $handle line] >= 0} {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields]} {
        dict set branches [lindex $fields 0] [lindex $fields end]
      }
    }
    close $handle
  }
  if {![dict exists $free $master]} {
    utl::error FLW 803 "No spare $master is left."
  }
  set best -1
  set best_distance 1e30
  set index 0
  foreach spare [dict get $free $master] {
    lassign $spare name x y cluster spare_domain
    if {$domain eq "" || ($spare_domain eq $domain && [dict get $branches $name] eq "ungated")} {
      set distance [expr {hypot($x - $anchor_x, $y - $anchor_y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    utl::error FLW 804 "No ungated spare $master on $domain is left."
  }
  set spare [lindex [dict get $free $master] $best]
  dict set free $master [lreplace [dict get $free $master] $best $best]
  return $spare
}

# Nets of the change
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# A spare's tie net is held by dont_touch, which is lifted only for the edit
proc attach {iterm net} {
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  touch $net
}

# A patch reference as a net of the base, or a new one
set new_nets {}
set registers {}
proc net_of {reference cluster {near {}}} {
  global block new_nets registers
  lassign [split $reference :] kind name
  set name [join [lrange [split $reference :] 1 end] :]
  switch $kind {
    base {
      # Of a net and its buffered copies, the one with a pin nearest the spare
      set best "NULL"
      set best_distance 1e30
      foreach candidate [split $name |] {
        set net [find_net $candidate]
        if {$net eq "NULL"} {
          utl::error FLW 805 "The base has no net $candidate."
        }
        set distance 0.0
        if {[llength $near]} {
          set distance 1e30
          foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {min($distance, hypot($x / $::dbu - [lindex $near 0], $y / $::dbu - [lindex $near 1]))}]
          }
        }
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      return $best
    }
    port {
      return [[$block findBTerm $name] getNet]
    }
    register {
      set slash [string last / $name]
      set inst_name [dict get $registers [string range $name 0 [expr {$slash - 1}]]]
      set net [[[find_inst $inst_name] findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 806 "$name is open."
      }
      return $net
    }
    new {
      if {![dict exists $new_nets $name]} {
        set net_name "eco_r3_[string trim $name _]"
        dict set new_nets $name [odb::dbNet_create $block $net_name]
      }
      return [dict get $new_nets $name]
    }
    const {
      if {$name ne "0"} {
        utl::error FLW 807 "Only a low tie is at hand in a cluster."
      }
      return [tie_net $cluster]
    }
  }
  utl::error FLW 808 "Reference $reference is not understood."
}

proc tie_net {cluster} {
  global block
  return [[[$block findInst "spare_c${cluster}_tie"] findITerm L] getNet]
}

# New registers on spare flip-flops of axi_clk, renamed as the new netlist
# names them. Clock, scan enable and chain stay as they are, and D is
# connected below.
set record [open $::env(METAL_RECORD) w]
set renamed {}
foreach line $lines {
  if {[lindex $line 0] ne "add"} continue
  set register [lindex $line 1]
  lassign [take_spare $scan_flop axi_clk] name x y cluster domain
  set inst [$block findInst $name]
  $inst rename $register
  dict set registers $register $register
  dict set renamed $name $register
  puts $record [format "register %s on spare %s, cluster %s, at %.3f %.3f um" $register $name $cluster $x $y]
}

# The chains keep their order, with the new names
set handle [open $::env(METAL_CHAINS_IN)]
set chains [read $handle]
close $handle
set lines_out {}
foreach chain_line [split [string trimright $chains \n] \n] {
  set flop [string trim $chain_line]
  if {[dict exists $renamed $flop]} {
    set chain_line "  [dict get $renamed $flop]"
  }
  lappend lines_out $chain_line
}
set handle [open $::env(METAL_CHAINS_OUT) w]
puts $handle [join $lines_out \n]
close $handle
foreach line $lines {
  if {[lindex $line 0] ne "connect"} continue
  set register [lindex $line 1]
  if {![dict exists $registers $register]} {
    if {[find_inst $register] eq "NULL"} {
      utl::error FLW 809 "The base has no register $register."
    }
    dict set registers $register $register
  }
}

# Gates
foreach line $lines {
  if {[lindex $line 0] ne "gate"} continue
  set master [lindex $line 2]
  lassign [take_spare $master] name x y cluster domain
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  set pins {}
  foreach connection [lrange $line 3 end] {
    set equals [string first = $connection]
    set pin [string range $connection 0 [expr {$equals - 1}]]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 810 "$master has no pin $pin."
    }
    set net [net_of [string range $connection [expr {$equals + 1}] end] $cluster [list $x $y]]
    attach $iterm $net
    lappend pins "$pin=[$net getName]"
  }
  $inst setDoNotTouch 1
  puts $record [format "gate %s %s on spare %s, cluster %s, at %.3f %.3f um: %s" [lindex $line 1] $master \
    $name $cluster $x $y [join $pins]]
}

# Register inputs
foreach line $lines {
  if {[lindex $line 0] ne "connect"} continue
  lassign $line - register pin reference
  set iterm [[find_inst $register] findITerm $pin]
  attach $iterm [net_of $reference 0]
  puts $record "connect $register/$pin $reference"
}

# Nets of the change
set changed [lsort [dict keys $touched]]
foreach name $changed {
  puts $record "net $name"
}
close $record
set handle [open $::env(METAL_NETS) w]
puts $handle [join $changed \n]
close $handle

utl::report "Metal-only change: [dict size $new_nets] new nets, [llength $changed] nets changed"
write_db $::env(METAL_OUTPUT)
